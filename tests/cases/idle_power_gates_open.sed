# Bad input for idle-power: netlist edit holding the eight unit clock gates open
/\\u_gate_[a-z]*\.u_icg /s/\.ENA([^)]*)/.ENA(1'b1)/
