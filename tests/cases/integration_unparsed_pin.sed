/^    - m_soft_tvalid + NET /,/;$/s/+ PLACED ( \([0-9]*\) \([0-9]*\) ) N ;/+ PLACED ( \1 ) N ;/
