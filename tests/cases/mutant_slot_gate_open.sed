s/assign slot_active = (slot_state != SLOT_IDLE) | (samples_ready & responses_ready);/assign slot_active = 1'b1;/
