set_false_path -to [get_ports no_such_port]
set_multicycle_path 2 -setup -through [get_pins u_no_such_cell/A]
