# The data pins that capture in shift, and the functional inputs of scan flops, which do not

# Returns {kept other}: kept holds every scan input and every data pin of a flop without a scan input, other
# the remaining data pins of the scan flops.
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
    if {[get_property $pin lib_pin_name] eq "SI" || ![dict exists $scan_flops [get_full_name [$pin instance]]]} {
      lappend kept $pin
    } else {
      lappend other $pin
    }
  }
  return [list $kept $other]
}
