/^  PIN m_soft_tvalid$/,/^  END m_soft_tvalid$/d
