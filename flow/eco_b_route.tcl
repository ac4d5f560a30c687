# ============================================================================
# eco_b_route.tcl
# Stepping B touched nets routed around held wiring
# ============================================================================

# Read the patched DEF, not the .odb. Held nets made special in a session
# read from the .odb crash the router.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) route_report.tcl]

set channel [open $::env(ECO_TOUCHED)]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_b_route: no net $name in $::env(STAGE_INPUT)"
  }
  dict set touched $name 1
}
close $channel

# Nets that an earlier round freed from the held wiring still carry their
# stepping A wires in the patched DEF; they are routed anew
set freed_nets [dict create]
dict for {name _} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    dict set freed_nets $name 1
  }
}
puts "eco_b_route: [dict size $freed_nets] nets freed from held wiring in an earlier round"

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# Every net outside the change becomes special, and its routed shapes become
# fixed special wires, so that the router neither moves nor rips them up
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set special_wires [dict create]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net FIXED]
    dict set special_wires [$net getName] $special_wire
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [$via getBBox]
          odb::dbSBox_create $special_wire $via \
            [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}

# The path iterator leaves out the router's patches (RECT in the DEF), so
# they are taken from the DEF itself
set tech [ord::get_db_tech]
set patch_pattern {(?:ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
set channel [open $::env(STAGE_INPUT)]
set in_nets 0
set net_name ""
set held_patches 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  regexp {^\s*- (\S+)} $line -> net_name
  if {[string first " RECT " $line] < 0} continue
  if {![regexp $patch_pattern $line -> layer x y x1 y1 x2 y2]} {
    error "eco_b_route: unread patch of $net_name: $line"
  }
  if {[dict exists $touched $net_name] && [dict exists $freed_nets $net_name]} continue
  if {![dict exists $special_wires $net_name]} {
    error "eco_b_route: patch of net $net_name, which is not held"
  }
  odb::dbSBox_create [dict get $special_wires $net_name] [$tech findLayer $layer] \
    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
  incr held_patches
}
close $channel

figure held_nets $held_nets
figure held_shapes $held_shapes
figure held_patches $held_patches
puts "eco_b_route: $held_nets nets held with $held_shapes shapes and $held_patches patches, [dict size $touched] to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_route_adjustments
global_route -allow_congestion -congestion_report_file [stage_file congestion.rpt]

set violations [stage_file drc.rpt]
detailed_route -output_drc $violations -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violation_count [violation_count $violations]
figure router_violations $violation_count
figure antenna_nets [check_antennas]

# A violation against held wiring stays, since the router cannot move that
# wiring (on the layout of 9ccf338 a touched net shorted to a held signal
# net and to VDD on Metal2). The held signal nets of every marker join the
# touched nets, and the make rule routes again from the patched DEF.
# A clock net stays held: rerouting it would move stepping B's clock arrival.
# Held wiring is one special rectangle for each segment. On the layout of
# 2cf873d the router marked Metal2 spacing, through two rounds, between a
# touched net's pin access on the same track as stepping A's wire (0.28 um
# from a gate copy's leaf net) and that held clock net, which stepping A's
# route had not marked; why was not traced. Once no marker names a held
# signal net and each remaining one names only touched nets and held clock
# nets, the database is written, and eco_b_finish.tcl judges the joined
# wiring: it fails on any router marker that names a routed net.
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GCLK}} {
      return 1
    }
  }
  return [regexp {(^|/)(clk_|clknet_)} [$net getName]]
}

if {$violation_count} {
  set freed {}
  set clock_markers 0
  set other_markers 0
  set channel [open $violations]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set held_signal 0
    set held_clock 0
    set held_other 0
    foreach source [split [string trim $sources]] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        incr held_other
        continue
      }
      # The report writes a name as the database holds it, with escaped
      # brackets (pre_wr_data\[48\]); 58437ab dropped the escapes, so that
      # no bus bit was ever freed
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco_b_route: marker names net $name, which is not in the design"
      }
      set name [$net getName]
      if {[dict exists $touched $name]} continue
      if {[$net getSigType] eq "CLOCK" || ([$net getSigType] eq "SIGNAL" && [is_clock_net $net])} {
        incr held_clock
      } elseif {[$net getSigType] ne "SIGNAL"} {
        incr held_other
      } else {
        incr held_signal
        if {[lsearch -exact $freed $name] < 0} {
          lappend freed $name
        }
      }
    }
    if {!$held_signal} {
      if {$held_clock && !$held_other} {
        incr clock_markers
      } else {
        incr other_markers
      }
    }
  }
  close $channel
  figure held_clock_markers $clock_markers
  if {[llength $freed]} {
    set channel [open $::env(ECO_TOUCHED) a]
    foreach name $freed {
      puts $channel $name
    }
    close $channel
    write_figures
    puts "eco_b_route: $violation_count violations, [llength $freed] held nets to route as well: $freed"
    exit 0
  }
  if {$other_markers} {
    error "eco_b_route: $other_markers of $violation_count violations name no held signal net and more than touched and clock nets"
  }
  puts "eco_b_route: $clock_markers violations against held clock wiring only, left to the check of the joined wiring"
}

set routed 0
dict for {name _} $touched {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed
  }
}
figure routed_nets $routed

write_def $::env(STAGE_OUTPUT)
write_figures
