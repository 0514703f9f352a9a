# Partition global placement

source $::env(LEVEL_DIR)/setup.tcl

# Join the port buffers that placement added to the supply nets
global_connect

# Bring each bank's read capture and write data registers into the bank channel. The placer
# leaves about one in eight of the east banks' registers out toward the logic they feed,
# where the bank's data nets then cross the channel mouth. Each register that lies outside
# goes beside its bank pin, at the pin-side edge of the keep-out, and detailed placement
# finds it a site there.
proc data_registers {bank} {
  set registers {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {^A_(DOUT|DIN)\[} [[$iterm getMTerm] getName]] } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [[$other getMTerm] getName] in {D Q} && [$inst findITerm CLK] ne "NULL" } {
        lappend registers [list $inst $iterm]
      }
    }
  }
  return $registers
}

set pin_gap [microns [expr { $::env(BANK_PIN_HALO) + 1.0 }]]
lassign [macros_of $::env(BANK_MASTER)] bank0 bank1 bank2 bank3
foreach {lower upper} [list $bank1 $bank0 $bank3 $bank2] {
  set channel_bottom [[$lower getBBox] yMax]
  set channel_top [[$upper getBBox] yMin]
  set channel_left [[$lower getBBox] xMin]
  set channel_right [[$lower getBBox] xMax]
  set moved 0
  set total 0
  foreach bank [list $lower $upper] {
    foreach pair [data_registers $bank] {
      lassign $pair register iterm
      incr total
      set box [$register getBBox]
      set center_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set center_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { $center_x > $channel_left && $center_x < $channel_right
           && $center_y > $channel_bottom && $center_y < $channel_top } {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr { min(max(([$pin xMin] + [$pin xMax] - [$box getDX]) / 2, $channel_left),
                        $channel_right - [$box getDX]) }]
      if { $bank eq $lower } {
        set y [expr { $channel_bottom + $pin_gap }]
      } else {
        set y [expr { $channel_top - $pin_gap - [$box getDY] }]
      }
      $register setLocation $x $y
      incr moved
    }
  }
  puts "Bank registers: $moved of $total moved into the channel of [$lower getName] and [$upper getName]"
}

# Stitch the scan chains by the flops' places
source $::env(LEVEL_DIR)/scan.tcl

# Drive each output pin from a buffer beside it. In run 026 the flow's port buffers stood up
# to 480 um inside the partition, and each motion request pin carried up to 102 fF of that
# wire, which left its net at the top with a 1.2 ns slew that the top's repair could not mend.
buffer_output_pins [[ord::get_db] findMaster sg13g2_buf_4]
