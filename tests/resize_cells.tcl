# Puts another master on cells of a copy of a layout, as a case file asks:
#   resize CELL MASTER         the cell itself
#   resize_driver PIN MASTER   the cell that drives the net at a pin (cell/pin)
# The nets keep their names, so the parasitics extracted from the layout still apply.
read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]

set resized 0
set channel [open $::env(FAULT_CELLS)]
while {[gets $channel line] >= 0} {
  if {![regexp {^(resize|resize_driver)\s+(\S+)\s+(\S+)\s*$} $line -> form name master_name]} continue
  if {$form eq "resize"} {
    set cell [$block findInst $name]
  } else {
    set at [string last / $name]
    set load [$block findInst [string range $name 0 [expr {$at - 1}]]]
    set cell NULL
    if {$load ne "NULL"} {
      set pin [$load findITerm [string range $name [expr {$at + 1}] end]]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        foreach other [[$pin getNet] getITerms] {
          if {[$other isOutputSignal]} { set cell [$other getInst] }
        }
      }
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$cell eq "NULL" || $master eq "NULL"} {
    error "no cell for $form $name or no master $master_name in $::env(FAULT_LAYOUT)"
  }
  set before [[$cell getMaster] getName]
  if {![$cell swapMaster $master]} {
    error "[$cell getName] cannot take $master_name in place of $before"
  }
  puts "resized [$cell getName] from $before to $master_name"
  incr resized
}
close $channel
if {!$resized} {
  error "$::env(FAULT_CELLS) resizes no cell"
}

write_db $::env(FAULT_OUT)
