# A line that cannot be read stops the preparation, so that the check fails rather than passing
# on part of the chains.

proc fail {text} {
  puts stderr "scan prepare: $text"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# ports and instance masters of one module of a netlist
proc read_module {path module} {
  set inside 0
  set ports {}
  set masters [dict create]
  foreach line [read_lines $path] {
    if {!$inside} {
      if {[regexp "^module $module \\(" $line]} { set inside 1 }
      continue
    }
    if {[regexp {^endmodule} $line]} { return [list $ports $masters] }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
      set width [expr {$high eq "" ? 0 : $high - $low + 1}]
      lappend ports [list $direction $name $width]
    } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s+\(} $line -> master name]} {
      dict set masters $name $master
    }
  }
  fail "no module $module in $path"
}

# chain file: "chain position instance [inverted]" and "chain out port [inverted]", read into
# {chain {elements {names} out {port inverted}}}
proc read_chains {path} {
  set elements [dict create]
  set outs [dict create]
  foreach line [read_lines $path] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(\d+) out (\S+)(?: ([01]))?$} $line -> chain port inverted]} {
      dict set outs $chain [list $port $inverted]
    } elseif {[regexp {^(\d+) (\d+) (\S+)(?: [01])?$} $line -> chain position name]} {
      set expected [expr {[dict exists $elements $chain] ? [llength [dict get $elements $chain]] : 0}]
      if {$position != $expected} { fail "$path: chain $chain position $position follows $expected" }
      dict lappend elements $chain [string map {\\ ""} $name]
    } else {
      fail "$path: cannot read line '$line'"
    }
  }
  set chains [dict create]
  foreach chain [lsort -integer -unique [concat [dict keys $elements] [dict keys $outs]]] {
    if {![dict exists $elements $chain]} { fail "$path: chain $chain has no elements" }
    if {![dict exists $outs $chain]} { fail "$path: chain $chain has no scan_out line" }
    dict set chains $chain [dict create elements [dict get $elements $chain] out [dict get $outs $chain]]
  }
  return $chains
}

# length and inversion of each chain: a scan flop takes a cycle and inverts (QN), a lockup latch
# takes neither, and a partition adds its own chain
proc measure {chains masters count blocks} {
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} { fail "no chain $chain in the chain file" }
    set length 0
    set inverted 0
    foreach name [dict get $chains $chain elements] {
      if {[regexp {^(.*)/scan_in\[(\d+)\]$} $name -> instance part]} {
        if {![dict exists $masters $instance]} { fail "chain $chain: no instance $instance" }
        set master [dict get $masters $instance]
        if {![dict exists $blocks $master $part]} { fail "chain $chain: no chain $part of $master" }
        lassign [dict get $blocks $master $part] block_length block_inverted
        incr length $block_length
        set inverted [expr {$inverted ^ $block_inverted}]
        continue
      }
      if {![dict exists $masters $name]} { fail "chain $chain: no instance $name in the netlist" }
      set master [dict get $masters $name]
      if {[regexp {^SDF[HL]x} $master]} {
        incr length
        set inverted [expr {!$inverted}]
      } elseif {![regexp {^DLLx} $master]} {
        fail "chain $chain: $name is a $master, neither a scan flop nor a lockup latch"
      }
    }
    lassign [dict get $chains $chain out] port recorded
    if {$recorded ne "" && $recorded != $inverted} {
      fail "chain $chain: the chain file records inversion $recorded, its cells give $inverted"
    }
    lappend result [list $length $inverted]
  }
  if {[dict size $chains] != $count} { fail "[dict size $chains] chains in the chain file, not $count" }
  return $result
}

set count $::env(SCAN_CHAINS)
lassign [read_module $::env(SCAN_NETLIST) $::env(SCAN_DESIGN)] ports masters

# a partition's chains, from its own netlist and chain file
set blocks [dict create]
if {[info exists ::env(SCAN_BLOCK)] && $::env(SCAN_BLOCK) ne ""} {
  set block $::env(SCAN_BLOCK)
  lassign [read_module $::env(SCAN_BLOCK_NETLIST) $block] block_ports block_masters
  set block_chains [read_chains $::env(SCAN_BLOCK_CHAIN_FILE)]
  set part 0
  foreach figures [measure $block_chains $block_masters [dict size $block_chains] {}] {
    dict set blocks $block $part $figures
    puts "scan prepare: $block chain $part, [lindex $figures 0] flops, inverted [lindex $figures 1]"
    incr part
  }
}

set table [open $::env(SCAN_OUT)/chains.txt w]
set chain 0
foreach figures [measure [read_chains $::env(SCAN_CHAIN_FILE)] $masters $count $blocks] {
  puts $table "$chain [lindex $figures 0] [lindex $figures 1]"
  puts "scan prepare: $::env(SCAN_DESIGN) chain $chain, [lindex $figures 0] cycles, inverted [lindex $figures 1]"
  incr chain
}
close $table

# wrapper
set connections {}
set noise {}
set seen {}
foreach port $ports {
  lassign $port direction name width
  dict set seen $name 1
  if {$name in $::env(SCAN_CLOCKS)} {
    lappend connections ".$name\(clock)"
  } elseif {$name eq "scan_en"} {
    lappend connections ".scan_en(scan_enable)"
  } elseif {$name eq "scan_in"} {
    if {$width != $count} { fail "scan_in is $width bits wide, not $count" }
    lappend connections ".scan_in(chain_in)"
  } elseif {$name eq "scan_out"} {
    if {$width != $count} { fail "scan_out is $width bits wide, not $count" }
    lappend connections ".scan_out(chain_out)"
  } elseif {$direction eq "input"} {
    lappend connections ".$name\($name)"
    lappend noise $name [expr {max($width, 1)}]
  } elseif {$direction eq "output"} {
    lappend connections ".$name\()"
  } else {
    fail "$name is an inout"
  }
}
foreach name [list scan_en scan_in scan_out {*}$::env(SCAN_CLOCKS)] {
  if {![dict exists $seen $name]} { fail "$::env(SCAN_DESIGN) has no port $name" }
}

set wrapper [open $::env(SCAN_OUT)/scan_dut.sv w]
puts $wrapper "module scan_dut ("
puts $wrapper "  input  logic clock,"
puts $wrapper "  input  logic scan_enable,"
puts $wrapper "  input  logic \[[expr {$count - 1}]:0\] chain_in,"
puts $wrapper "  output logic \[[expr {$count - 1}]:0\] chain_out"
puts $wrapper ");"
puts $wrapper ""
foreach {name width} $noise {
  set words [expr {($width + 31) / 32}]
  puts $wrapper "  logic \[[expr {$width - 1}]:0\] $name;"
  puts $wrapper "  always @(negedge clock) $name = $width'({[join [lrepeat $words {$urandom}] {, }]});"
}
puts $wrapper ""
puts $wrapper "  $::env(SCAN_DESIGN) u_design ("
puts $wrapper "    [join $connections ",\n    "]"
puts $wrapper "  );"
puts $wrapper ""
puts $wrapper "endmodule"
close $wrapper
