set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CGP_CORNER)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # the first release where the platform ships two, as sign-off reads them
    set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $libraries]} {
      error "clock report: no $group $vt library for $corner"
    }
    read_liberty [lindex $libraries 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CGP_FINAL_DEF)

# Wires as routed. The technology LEF gives the cuts no resistance, so they take the platform's
# values (ohms), as sign-off's extraction does.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The timer takes the coupling capacitance only from a SPEF file, as sign-off reads it.
write_spef $::env(CGP_CLOCK_SPEF)
read_spef $::env(CGP_CLOCK_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CGP_FUNC_SDC)

set out [open $::env(CGP_CLOCK_REPORT) w]
puts $out "corner $corner"
foreach clock {clk_core clk_ring} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} {
    error "clock report: $clock reaches no register through a built tree"
  }
  set latencies {}
  dict for {pin corners} $pins {
    lappend latencies [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [format "%s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
    $clock [llength $latencies] $low $mean $high [expr {$high - $low}]]
  if {$clock eq "clk_core"} {
    set core_pins $pins
  }
}

# Each register of clk_core by the clock gate ahead of it, through the tree's buffers and
# inverters; the registers on no gate are a branch of their own.
proc clock_gate_of {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "clock report: [get_full_name $pin] is no pin of the layout"
  }
  set net [$iterm getNet]
  set pin_name [get_full_name $pin]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "clock report: [$driver getName] ($master) drives the clock of $pin_name"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}
set branches [dict create]
dict for {pin corners} $core_pins {
  set latency [sta::time_sta_ui [lindex [dict values $corners] 0]]
  dict lappend branches [clock_gate_of $pin] $latency
}
set branch_means {}
dict for {gate latencies} $branches {
  set branch_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  if {$gate eq "ungated"} {
    set ungated_mean $branch_mean
  } else {
    lappend branch_means $branch_mean
  }
}
if {![info exists ungated_mean] || ![llength $branch_means]} {
  error "clock report: no gated or no ungated branch of clk_core"
}
set low [tcl::mathfunc::min {*}$branch_means]
set high [tcl::mathfunc::max {*}$branch_means]
puts $out [format "clk_core_gated_branches gates %d branch_mean_min_ps %.1f branch_mean_max_ps %.1f spread_ps %.1f ungated_mean_ps %.1f" \
  [llength $branch_means] $low $high [expr {$high - $low}] $ungated_mean]

# each clock gate's own clock against its branch's registers, the time that its enable loses
set leads {}
dict for {gate latencies} $branches {
  if {$gate eq "ungated"} {
    continue
  }
  set branch_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set pin [get_pins $gate/CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk_core]} {
    error "clock report: no clk_core arrival at $gate/CLK"
  }
  set gate_arrival [sta::time_sta_ui [lindex [dict values [dict get $arrival clk_core]] 0]]
  lappend leads [expr {$branch_mean - $gate_arrival}]
}
set low [tcl::mathfunc::min {*}$leads]
set high [tcl::mathfunc::max {*}$leads]
puts $out [format "clk_core_gates_ahead_of_branch gates %d min_ps %.1f mean_ps %.1f max_ps %.1f" \
  [llength $leads] $low [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] $high]

# the SRAMs' own group against the registers of clk_core
set sram_latencies {}
foreach pin [get_pins *u_ram/clk] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  lappend sram_latencies [sta::time_sta_ui [lindex [dict values [dict get $arrival clk_core]] 0]]
}
if {[llength $sram_latencies] != 10} {
  error "clock report: [llength $sram_latencies] SRAM clock pins timed, not 10"
}
set low [tcl::mathfunc::min {*}$sram_latencies]
set high [tcl::mathfunc::max {*}$sram_latencies]
puts $out [format "sram_group macros %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
  [llength $sram_latencies] $low [expr {[tcl::mathop::+ {*}$sram_latencies] / 10}] $high [expr {$high - $low}]]

# skew between registers that share a path
with_output_to_variable skew { report_clock_skew -digits 1 }
set clock ""
set skews {}
foreach line [split $skew \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value]} {
    dict set skews $clock $value
  }
}
foreach clock {clk_core clk_ring} {
  if {![dict exists $skews $clock]} {
    error "clock report: report_clock_skew gave no setup skew for $clock"
  }
  puts $out [format "%s path_skew_ps %s" $clock [dict get $skews $clock]]
}
close $out
