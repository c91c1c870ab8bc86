s/assign responses_older = number_distance < 4'd8;/assign responses_older = number_distance < 4'd7;/
