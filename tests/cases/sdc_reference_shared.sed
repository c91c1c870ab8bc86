s/^FIGURE reference_shares_port_gate_\([a-z_]*\) 0$/FIGURE reference_shares_port_gate_\1 1/
