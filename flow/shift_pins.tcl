# The data pins that capture in shift, and the functional inputs of scan flops, which do not

# Returns {kept other}: kept holds every scan input, every data pin of a flop without a scan input, and the
# data pins of the synchronizer stages, other the remaining data pins of the scan flops. A synchronizer's
# first stage captures from an RX clock that is asynchronous in func, where its hold is not checked, and
# that runs from clk_core in shift, where sign-off checks it. Run 24 missed hold there by 1.4 ps at FF
# (u_rx.u_group1.u_write_sync.sync_stage[2]), because no repair session saw the pin.
proc rvc_shift_pins {} {
  set scan_flops {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      dict set scan_flops [get_full_name [$pin instance]] 1
    }
  }
  set kept {}
  set other {}
  foreach pin [all_registers -data_pins] {
    set flop [get_full_name [$pin instance]]
    if {[get_property $pin lib_pin_name] eq "SI" || ![dict exists $scan_flops $flop] || [string match *.sync_stage* $flop]} {
      lappend kept $pin
    } else {
      lappend other $pin
    }
  }
  return [list $kept $other]
}
