# Global routing settings

# Reserve more of M2 and M3, where the cell pins and the rails crowd the tracks, so that detailed routing
# finds room for pin access. These replace the platform's flat 0.25, and are set here rather than at the
# floorplan, because the placer would read them too and inflate the cells.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Leave the scan inputs out of this stage's hold repair. The flow's functional constraints leave scan_en free,
# so that repair sees the scan_en tree, but a scan input is captured only in shift, where every clock mux
# selects clk_core. Under the functional clocks, the links into the clk_cfg registers are timed through the
# divider: run 7's first global routing strung buffers on u_regs.counter_q[206]/SI at -86.2 ps at FF, a miss
# that sign-off, which holds scan_en at 0 in func, does not see. The scan inputs' hold is repaired in shift
# by flow/hold.tcl and the routed ECO. The ECO sources this file for the layer settings only.
if {!([info exists ::rvc_eco] && $::rvc_eco)} {
  set scan_inputs {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_inputs $pin
    }
  }
  set_false_path -hold -to $scan_inputs
  puts "global_route.tcl: [llength $scan_inputs] scan inputs left out of hold repair"
}
