# leakage recovery on the routed database: logic cells with setup slack to spare take the RVT twin of their LVT
# master, which has the same layout and pins, so no wire changes. Cells of the clock network, registers, clock gates
# and latches keep their masters, and so do cells with no timed path at their outputs. Each batch takes the cells
# whose worst output slack is above a threshold; cells on a path that then falls below the margin, and swapped cells
# next to it, go back to LVT, path by path, until no such path holds or touches a swapped cell.

proc leakage_candidates {} {
  set db [ord::get_db]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(FILLER|DECAP|TAPCELL|TIE|DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]} continue
    if {[$inst isDoNotTouch]} continue
    set skip 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set skip 1
        break
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$skip || ![llength $outputs]} continue
    set twin [$db findMaster [string range $name 0 end-1]R]
    if {$twin eq "NULL"} continue
    lappend found [list $inst $master $twin $outputs]
  }
  return $found
}

proc output_slack {outputs} {
  set worst 1e9
  foreach name $outputs {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc output_slew {outputs} {
  set worst 0.0
  foreach name $outputs {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# setup slack and slew in ps, as the SDC sets its units
proc recover_leakage {margin thresholds slew_bound} {
  set candidates [leakage_candidates]
  set swapped {}
  set total 0
  foreach threshold $thresholds {
    # slacks are read for the whole batch before any master changes, so the timer updates once a batch
    set batch {}
    foreach candidate $candidates {
      lassign $candidate inst master twin outputs
      if {[dict exists $swapped [$inst getName]]} continue
      # a cell with no timed path at its outputs, such as a buffer of the scan-enable tree under case analysis,
      # keeps its master: the path-by-path check below cannot see what a slower master does to its loads' slew
      # (run R21: RVT buffers in the scan_en tree, and four clock-gate SE pins over the sign-off's 0.32 ns at SS)
      set slack [output_slack $outputs]
      if {$slack < 1e9 && $slack > $threshold && [output_slew $outputs] < $slew_bound} {
        lappend batch $candidate
      }
    }
    foreach candidate $batch {
      lassign $candidate inst master twin outputs
      $inst swapMaster $twin
      dict set swapped [$inst getName] $master
    }
    set reverted 0
    for {set pass 0} {$pass < 40} {incr pass} {
      set undone 0
      foreach end [sta::find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        # the cells on the path, the cells that load its nets, and the drivers of its cells' other inputs, since
        # the timer carries the slowest slew at a pin onward, whichever input it came from
        foreach pin [[$end path] pins] {
          set db_pin [sta::sta_to_db_pin $pin]
          if {$db_pin eq "NULL" || $db_pin eq ""} continue
          set insts [list [$db_pin getInst]]
          if {[$db_pin getNet] ne "NULL"} {
            foreach iterm [[$db_pin getNet] getITerms] {
              lappend insts [$iterm getInst]
            }
          }
          foreach iterm [[$db_pin getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
              lappend insts [[[$iterm getNet] getFirstOutput] getInst]
            }
          }
          foreach inst $insts {
            set name [$inst getName]
            if {[dict exists $swapped $name]} {
              $inst swapMaster [dict get $swapped $name]
              dict unset swapped $name
              incr undone
            }
          }
        }
      }
      incr reverted $undone
      if {!$undone} break
    }
    puts [format "leakage recovery above %s ps: %d cells to RVT, %d back to LVT, %d in RVT, setup WNS %.1f ps" \
      $threshold [llength $batch] $reverted [dict size $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  return [dict size $swapped]
}
