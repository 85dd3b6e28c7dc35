# Scan chains of one level, traced from each scan_out back to its scan_in

set database $::env(SCAN_DB)
set work $::env(SCAN_WORK)

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

if {![file exists $database]} {
  puts "FAIL  no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  no block in $database"
  exit 1
}

# Netlist
# Cells with only supply pins (taps, fillers, decaps) have no function and stay out.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $masters {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# Macro models
# A macro's outputs are tied low, except that each scan_out[n] is scan_in[n] registered on
# the macro's clock pin, so each chain through a partition counts one stage at this level.
proc bus_ranges {master} {
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    set width [expr {$index + 1}]
    if {[dict exists $buses $name]} {
      set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
    }
    dict set buses $name [list [$mterm getIoType] $width [$mterm getSigType]]
  }
  return $buses
}

set models [open $work/macro_models.v w]
dict for {name master} $masters {
  if {[$master getType] ne "BLOCK"} continue
  set buses [bus_ranges $master]
  set clock ""
  dict for {pin info} $buses {
    if {[lindex $info 2] eq "CLOCK" || ($clock eq "" && [regexp {^clk} $pin])} {
      set clock $pin
    }
  }
  puts $models "module $name ("
  puts $models "  [join [dict keys $buses] {, }]"
  puts $models ");"
  dict for {pin info} $buses {
    lassign $info direction width
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$direction eq "OUTPUT"} {
      puts $models "  output reg $range$pin;"
    } else {
      puts $models "  input $range$pin;"
    }
  }
  dict for {pin info} $buses {
    if {[lindex $info 0] ne "OUTPUT"} continue
    if {$pin eq "scan_out" && [dict exists $buses scan_in] && $clock ne ""} {
      puts $models "  always @(posedge $clock) $pin <= scan_in;"
    } else {
      puts $models "  initial $pin = '0;"
    }
  }
  # A memory with a chip enable must see it low at every clock edge of the shift, or it
  # reads and writes at random while the chains move.
  if {[dict exists $buses ce_in] && $clock ne ""} {
    puts $models "  initial \$display(\"note  %m: chip enable watched\");"
    puts $models "  always @(posedge $clock) if (ce_in !== 1'b0) \$display(\"FAIL  %m: chip enable %b at a clock edge in shift\", ce_in);"
  }
  puts $models "endmodule\n"
}
close $models

# Net tracing
proc driver {net} {
  if {$net eq "NULL"} {
    return {none {}}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Clock root: the port reached back through repeaters and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set path {}
  set root ""
  while {$root eq ""} {
    if {$net ne "NULL" && [dict exists $clock_roots $net]} {
      set root [dict get $clock_roots $net]
      break
    }
    lappend path $net
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      set root [$object getName]
    } elseif {$kind eq "none"} {
      set root "undriven"
    } else {
      set inst [$object getInst]
      set master_name [[$inst getMaster] getName]
      if {[is_repeater $master_name]} {
        set net [input_net $inst]
      } elseif {[string match ICG* $master_name]} {
        set net [pin_net $inst CLK]
      } else {
        set root "$master_name [$inst getName]"
      }
    }
  }
  foreach visited $path {
    if {$visited ne "NULL"} {
      dict set clock_roots $visited $root
    }
  }
  return $root
}

# The database escapes brackets in names (stage1\[0\]).
proc plain_name {inst_name} {
  return [string map {\\ ""} $inst_name]
}

proc is_sync_first_stage {inst_name} {
  return [regexp {(^|[./])u_\w*sync[./]stage1(\[\d+\])?(\$|$)} [plain_name $inst_name]]
}

# Scan flops and synchronizers
set scan_flops [dict create]
set other_flops 0
set sync_first 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    dict set scan_flops [$inst getName] -1
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    incr other_flops
  }
  if {[regexp {^(SDF|DFF)} $master_name] && [is_sync_first_stage [$inst getName]]} {
    incr sync_first
  }
}
puts "note  [dict size $scan_flops] scan flops, $other_flops other flops and latches"

# A level with synchronizers must show some by name, or the rule below would pass unseen.
set sync_required [expr {[info exists ::env(SCAN_SYNC_REQUIRED)] ? $::env(SCAN_SYNC_REQUIRED) : 0}]
verdict [expr {$sync_first >= $sync_required}] \
  "synchronizer first stages found by name: $sync_first (at least $sync_required)"

# Chains
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set outputs 0
while {[$block findBTerm "scan_out\[$outputs\]"] ne "NULL"} {
  incr outputs
}
verdict [expr {$chains > 0 && $chains == $outputs}] "$chains scan inputs and $outputs scan outputs"

set report [open $work/chains.rpt w]
puts $report [format "%-6s %-7s %-8s %-10s %-50s %s" chain length inverts clock first last]
set lengths {}
set inverts {}
set apb {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stages {}
  set inversions 0
  set broken ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set steps 0
  while {$broken eq ""} {
    if {[incr steps] > 1000000} {
      set broken "does not end"
      break
    }
    lassign [driver $net] kind object
    if {$kind eq "none"} {
      set broken "undriven net [expr {$net eq "NULL" ? "" : [$net getName]}]"
      break
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$chain\]"} {
        set broken "reaches port [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    set inst_name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$object getMTerm] getName]
    if {[is_repeater $master_name]} {
      if {[string match *INV* $master_name]} {
        incr inversions
      }
      set net [input_net $inst]
    } elseif {[regexp {^SDF} $master_name] && $pin eq "QN"} {
      if {[dict get $scan_flops $inst_name] >= 0} {
        set broken "$inst_name met twice"
        break
      }
      dict set scan_flops $inst_name $chain
      lappend stages [list [plain_name $inst_name] [clock_root [pin_net $inst CLK]]]
      incr inversions
      set net [pin_net $inst SI]
    } elseif {[$master getType] eq "BLOCK" && [regexp {^scan_out\[(\d+)\]$} $pin -> bit]} {
      set clock_pin ""
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [regexp {^clk} [$mterm getName]]} {
          set clock_pin [$mterm getName]
          break
        }
      }
      lappend stages [list "[plain_name $inst_name]/scan_out\[$bit\]" [clock_root [pin_net $inst $clock_pin]]]
      set net [pin_net $inst "scan_in\[$bit\]"]
    } else {
      set broken "driven by $master_name $inst_name/$pin"
    }
  }
  set stages [lreverse $stages]
  set length [llength $stages]
  set clocks [lsort -unique [lmap stage $stages {lindex $stage 1}]]
  set first [lindex $stages 0 0]
  set last [lindex $stages end 0]

  set good [expr {$broken eq "" && $length > 0}]
  verdict $good "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]: $length stages[expr {$broken eq "" ? "" : ", $broken"}]"
  if {$length > 0} {
    verdict [expr {[llength $clocks] == 1}] "chain $chain on one clock ([join $clocks {, }])"
    verdict [expr {![is_sync_first_stage $last]}] "chain $chain does not end on a synchronizer's first stage ($last)"
  }
  set sync_stages {}
  foreach stage $stages {
    if {[is_sync_first_stage [lindex $stage 0]]} {
      lappend sync_stages [plain_name [lindex $stage 0]]
    }
  }
  if {[llength $sync_stages]} {
    puts "note  chain $chain holds synchronizer first stages: $sync_stages"
  }

  lappend lengths [expr {$good ? $length : 0}]
  lappend inverts [expr {$inversions % 2}]
  lappend apb [expr {[lindex $clocks 0] eq "clk_apb"}]
  puts $report [format "%-6d %-7d %-8s %-10s %-50s %s" $chain $length \
    [expr {$inversions % 2 ? "yes" : "no"}] [join $clocks ,] $first $last]
}
close $report

set unchained 0
dict for {name chain} $scan_flops {
  if {$chain < 0} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop on a chain ($unchained on none)"

# Bench parameters
# A broken chain gets length 0, so the bench only measures where its pattern goes.
set longest [tcl::mathfunc::max 0 {*}$lengths]
set even_share [expr {($chains ? [dict size $scan_flops] / $chains : 0) + 1}]
set cycles [expr {2 * max($longest, $even_share) + 64}]
set header [open $work/chains.svh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int CYCLES = $cycles;"
puts $header "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
puts $header "localparam bit ON_APB \[CHAINS\] = '{[join $apb {, }]};"
close $header

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
