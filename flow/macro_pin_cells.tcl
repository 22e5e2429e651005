# CELLS AT THE MACRO PINS
# A capture register is reached from DOUT through at most three gates of fanout one (the
# hold mux of an enable); a launch flop drives a macro input directly.
proc is_flop {inst} {
  return [regexp {^sg13g2_s?dfrbpq?_[0-9]$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc capture_cells {net {depth 0}} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend cells $inst
      }
      continue
    }
    set next [output_net $inst]
    if {$depth < 3 && $next ne "NULL" && [llength [$next getITerms]] == 2} {
      set found [capture_cells $next [expr {$depth + 1}]]
      if {$found ne ""} {
        set cells [concat $cells [list $inst] $found]
      }
    }
  }
  return $cells
}

proc launch_cells {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_flop [$iterm getInst]]} {
      return [list [$iterm getInst]]
    }
  }
  return {}
}

# Cells of each macro pin: a list of pin, direction and cells.
proc macro_pin_cells {macro} {
  set result {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend result [list $iterm capture [capture_cells $net]]
    } elseif {[$iterm isInputSignal]} {
      lappend result [list $iterm launch [launch_cells $net]]
    }
  }
  return $result
}
