s/\.number         (active_number),/.number         (received_number),/
