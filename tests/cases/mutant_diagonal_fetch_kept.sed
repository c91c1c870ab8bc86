/^        FACTOR_DIAGONAL: begin$/,/^        FACTOR_GAP: begin$/{/fetch <= 1'b0;/d}
