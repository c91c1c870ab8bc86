/^clock_mw /d
