/^    - m_soft_tvalid /,/PLACED/ s/+ PLACED ( \([0-9]*\) \([0-9]*\) ) N ;/+ PLACED ( \1 99999 ) N ;/
