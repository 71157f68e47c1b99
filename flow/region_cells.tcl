# Registers join the group whose name pattern they match. A flat cell joins a group when
# every register that it feeds, through other flat cells, belongs to that group, so a
# unit's multiplexers and adders go with its registers. Cells that feed several groups,
# or none, stay free. Scan inputs are left out, because the chains run across units.
proc group_cells {block patterns} {
  set owner [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set group 0
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        dict set owner $inst $group
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] $group]
          }
        }
        break
      }
      incr group
    }
  }

  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net group
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF|ICG|fakeram)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $owner $inst]} {
      set previous [dict get $owner $inst]
      if {$previous eq $group || $previous eq "shared"} {
        continue
      }
      set group shared
    }
    dict set owner $inst $group
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [list [$iterm getNet] $group]
      }
    }
  }
  return $owner
}

# One inclusive region a group: its cells must stay inside the box, and other cells may
# enter it.
proc inclusive_region {block name box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  return $region
}

proc fill_regions {owner regions} {
  set members [lrepeat [llength $regions] 0]
  dict for {inst group} $owner {
    if {$group ne "shared"} {
      [lindex $regions $group] addInst $inst
      lset members $group [expr {[lindex $members $group] + 1}]
    }
  }
  return $members
}
