# STATUS.DROPPED on spares

# Gates that read all of the given nets
proc common_loads {nets} {
    set counts [dict create]
    foreach net $nets {
        foreach inst [lsort -unique [lmap iterm [net_loads $net] {[$iterm getInst] getName}]] {
            dict incr counts $inst
        }
    }
    return [dict keys [dict filter $counts value [llength $nets]]]
}

# The register file performs an access when it sees the request, has not
# acknowledged yet and is ready. Two gates read those three: the acknowledge's
# own next state and the access decision, which the change reads inverted
set acknowledge_next [[net_driver [pin_net u_register_file.acknowledge D]] getInst]
set decisions [lmap name [common_loads [list \
    [pin_net u_register_file.acknowledge Q] \
    [pin_net u_register_file.core_ready Q] \
    [pin_net u_register_file.u_request_sync.stage2 Q]]] {
    expr {$name eq [$acknowledge_next getName] ? [continue] : $name}
}]
if {[llength $decisions] != 1} {
    stop_flow "eco: [llength $decisions] gates decide the access, not one"
}
set access [[output_pin [$block findInst [lindex $decisions 0]]] getNet]
set inverters [lsort [lmap iterm [net_loads $access] {
    expr {[string match *__inv_* [[[$iterm getInst] getMaster] getName]] ? [[$iterm getInst] getName] : [continue]}
}]]
if {$inverters eq {}} {
    stop_flow "eco: no inverter reads the access net [$access getName]"
}
join_net access_n [[output_pin [$block findInst [lindex $inverters 0]]] getNet]

# Register index and write flag held by the bridge, the drops counted in the
# cycle, the read value's bit 3 into the response register, the core reset
foreach bit {0 1 2 3 4} {
    join_net index$bit [pin_net u_ahb_bridge.register_index\[$bit\] Q]
}
join_net write [pin_net u_ahb_bridge.register_write Q]
join_net drop0 [pin_net u_input_buffer.drops_counted\[0\] Q]
join_net drop1 [pin_net u_input_buffer.drops_counted\[1\] Q]
join_net reset [pin_net u_register_file.acknowledge RESET_B]

# Decode a performed STATUS read: an access, not a write, at index 2
patch_cell dropped_read_access nor2_2 {A access_n B write} "STATUS.DROPPED: access that reads"
patch_cell dropped_read_index1_n nand2_2 {A index1 B dropped_read_access} "STATUS.DROPPED: read at an odd index pair"
patch_cell dropped_index_high_zero nor2_2 {A index4 B index3} "STATUS.DROPPED: index bits 4 and 3 low"
patch_cell dropped_index_low_zero nor2_2 {A index2 B index0} "STATUS.DROPPED: index bits 2 and 0 low"
patch_cell dropped_index_other_n nand2_2 {A dropped_index_high_zero B dropped_index_low_zero} "STATUS.DROPPED: index bits 4, 3, 2 or 0 high"
patch_cell dropped_status_read nor2_2 {A dropped_index_other_n B dropped_read_index1_n} "STATUS.DROPPED: STATUS read performed"

# Return the flag in bit 3 of a STATUS read. The response register takes
# the read value through a gate that inverts it, whose weak output must stay
# short, so the flag enters at that gate's input from its strong driver
set capture [[net_driver [pin_net u_register_file.register_read_data\[3\] D]] getInst]
if {![string match *__o21ai_* [[$capture getMaster] getName]]} {
    stop_flow "eco: the response register's bit 3 is not taken through an o21ai gate"
}
set value_n [[$capture findITerm A2] getNet]
join_net read_value_3_n $value_n
patch_cell dropped_n inv_2 {A dropped} "STATUS.DROPPED: flag inverted"
patch_cell dropped_read_value_3_n mux2_1 {A0 read_value_3_n A1 dropped_n S dropped_status_read} "STATUS.DROPPED: read value bit 3, inverted"
move_load [$capture getName] A2 dropped_read_value_3_n
time_endpoint u_register_file.register_read_data\[3\] D

# Set on a drop, clear on a performed STATUS read, a drop winning. The drops
# are counted beyond the SRAMs, so two buffers carry them across
patch_cell dropped_none nor2_2 {A drop0 B drop1} "STATUS.DROPPED: no drop in the cycle"
patch_cell dropped_none_far buf_2 {A dropped_none} "STATUS.DROPPED: no drop, across the SRAMs"
patch_cell dropped_none_near buf_2 {A dropped_none_far} "STATUS.DROPPED: no drop, near the register"
patch_cell dropped_kept_n o21ai_1 {A1 dropped_index_other_n A2 dropped_read_index1_n B1 dropped} "STATUS.DROPPED: flag kept" dropped
patch_cell dropped_next nand2_2 {A dropped_none_near B dropped_kept_n} "STATUS.DROPPED: next flag" dropped
patch_register dropped sdfrtp_1 clk_core {D dropped_next RESET_B reset} "STATUS.DROPPED: flag register"
