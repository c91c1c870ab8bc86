s/responses_ready <= held & ~responses_release;/responses_ready <= held;/
