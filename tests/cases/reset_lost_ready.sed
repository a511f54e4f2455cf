# Bad input for reset-sim: rdt_rsp_match.sv without the reset of the plane ready flops
/ready <= 2'b11;/d
