set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(enable)" {fast 0.25}
set "::so::activity(data_in)" {5e+07 0.5}
set "::so::activity(rst_n)" {0 1}
set "::so::activity(u_unit.hold_q\$_DFF_P_.CLK)" {2e+08 0.5}
set "::so::activity(u_unit.toggle_q\$_DFF_P_.CLK)" {2e+08 0.5}
set "::so::activity(u_unit.data_q\[0\]\$_DFF_P_.CLK)" {5e+07 0.125}
set "::so::activity(u_unit.data_q\[1\]\$_DFF_P_.CLK)" {5e+07 0.125}
set "::so::activity(spare_00_flop.CLK)" {2e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
