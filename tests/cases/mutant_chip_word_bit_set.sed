s/^        second <= 1'b1;$/&\
        chip_word[5] <= 1'b1;/
