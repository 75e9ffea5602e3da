# bad case of scripts/view_load_axis.py: a set_load that the script cannot read
set_load -pin_load 5.0000 -max [get_ports {scan_out[0]}]
