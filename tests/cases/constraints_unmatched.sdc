# Bad input for the constraint check: a budget on a load port that stq does not have
set_input_delay -clock clk -max 530 [get_ports ld3_req_valid]
