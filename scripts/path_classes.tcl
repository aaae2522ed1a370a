# ============================================================================
# path_classes.tcl : worst clk_core paths with depth, wire and clock skew
# ============================================================================

# Reads a checkpoint as the flow's reports do (test inputs held), with
# propagated clocks and the tree's wire model once the tree exists, and
# lists the worst endpoints.
source flow/backend.tcl
source flow/place_settings.tcl
source /opt/signoff/sdc.tcl

flow_read_checkpoint $::env(FLOW_ODB)
set clocks_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clocks_built} {
  set ::clock_tree_built 1
}
flow_read_sdc $::env(FLOW_SDC) 0
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
if {$clocks_built} {
  backend_set_rc
  set_propagated_clock [all_clocks]
} else {
  flow_set_rc
}
estimate_parasitics -placement

# ---------------------------------------------------------------- clock arrival
set clock_latency [dict create]
if {$clocks_built} {
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set clock_latency [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
  }
}

proc instance_latency {pin_name} {
  regsub {/[^/]*$} $pin_name "" inst
  if {[dict exists $::clock_latency $inst]} {
    return [dict get $::clock_latency $inst]
  }
  return 0.0
}

# ---------------------------------------------------------------- paths
set repair_buffer {^(place|fanout|rebuffer|split|wire|buffer|max_)}
set out [open $::env(FLOW_PATHS) w]
puts $out [join {slack start end cells cell_ns wire_ns buffers launch_ns capture_ns} \t]
foreach path_end [find_timing_paths -path_delay max -path_group clk_core \
                    -group_path_count $::env(FLOW_PATH_COUNT) -endpoint_path_count 1] {
  set points [get_property $path_end points]
  set cells 0
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set delay [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $delay}]
        incr cells
        regsub {/[^/]*$} [get_full_name $pin] "" inst
        if {[regexp $repair_buffer [lindex [split $inst .] end]]} {
          incr buffers
        }
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
    }
    set previous $arrival
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $out [format "%.3f\t%s\t%s\t%d\t%.3f\t%.3f\t%d\t%.3f\t%.3f" [get_property $path_end slack] \
    $start $end $cells $cell_delay $wire_delay $buffers [instance_latency $start] [instance_latency $end]]
}
close $out
