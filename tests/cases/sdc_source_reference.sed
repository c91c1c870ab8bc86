s/ -reference_pin \$outside_pin//
