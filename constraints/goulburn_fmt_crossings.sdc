# BRIDGE REGISTERS
# Found by name, so that the bounds below start only at the bridge's held and
# handshake registers and at the two reset synchronizers, and any other path
# between the clocks stays timed in full.
proc bridge_registers {clock patterns} {
    set registers {}
    foreach register [all_registers -cells -clock $clock] {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $register]]} {
                lappend registers $register
                break
            }
        }
    }
    if {[llength $registers] == 0} {
        error "crossings: no $clock register matches $patterns"
    }
    return $registers
}

# The flow writes its SDC anew after each stage, and scan replacement swaps
# these registers, which empties a -from list that names them. The flow
# therefore bounds the crossing from clock to clock.
if {[info exists bridge_by_clock]} {
    set bridge_from_apb [get_clocks apb_pclk]
    set bridge_from_core [get_clocks clk]
} else {
    set bridge_from_apb [bridge_registers apb_pclk {u_apb_bridge.req_addr* u_apb_bridge.req_wdata*
        u_apb_bridge.req_write* u_apb_bridge.request* u_apb_bridge.u_apb_reset.*}]
    set bridge_from_core [bridge_registers clk {u_apb_bridge.rdata_hold* u_apb_bridge.error_hold*
        u_apb_bridge.acknowledge* u_core_reset.*}]
}

# BRIDGE CROSSING
# The APB bridge holds address, data and direction while its request and
# acknowledge pass through two-flop synchronizers, so these paths are
# asynchronous. A held value is used no earlier than two periods of the
# receiving clock after it changes, so each direction is bounded to two of
# those periods, data path only. Each side's synchronized reset also reaches
# the D input of the other side's view of it, a two-flop synchronizer, so that
# path is asynchronous in the same way.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from $bridge_from_apb -to $bridge_into_core
# Hold is not checked because the receiving side samples only after the handshake.
set_false_path -hold -from $bridge_from_apb -to $bridge_into_core
# The same bound in the other direction, in periods of apb_pclk.
set_max_delay [expr {2 * $apb_period}] -ignore_clock_latency -from $bridge_from_core -to $bridge_into_apb
# Hold is not checked here either, for the same reason.
set_false_path -hold -from $bridge_from_core -to $bridge_into_apb

# ASYNCHRONOUS RESETS
# rst_n and apb_presetn are asserted asynchronously and released through
# fmt_reset_sync, or directly by the tester in scan mode. The bound keeps the
# reset tree within one period of its clock, and hold has no meaning here.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]
