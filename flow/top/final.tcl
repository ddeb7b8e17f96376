# rke_top final report settings

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the grid analysis (PSM-0021).
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Take off the wires drawn over abutting port pins
# The routed check needed them, but the extractor stops on a wire that lies
# wholly inside a pin (ODB-0420). The shared pin still joins each net.
source $::env(TOP_ROOT)/flow/top/abutting.tcl
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [rke::abutting_box $net] ne ""} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "rke: removed the wires over $removed abutting port pins"

# Take out rail pieces on the die edge that no via reaches
# A follow-pin rail centred on the die edge gets no via from the straps, which
# would reach below the die, so a short row there is cut off from its supply.
# Such a row holds only fill and end caps, which go with its rails.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias $sbox
      } elseif {[[$sbox getTechLayer] getName] in {M1 M2} && ([$sbox yMin] < [$die yMin] || [$sbox yMax] > [$die yMax])} {
        lappend rails $sbox
      }
    }
  }
  foreach rail $rails {
    set reached 0
    foreach via $vias {
      if {[$via xMax] > [$rail xMin] && [$via xMin] < [$rail xMax] && [$via yMax] > [$rail yMin] && [$via yMin] < [$rail yMax]} {
        set reached 1
        break
      }
    }
    if {$reached} {
      continue
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] <= [$rail xMin] || [$box xMin] >= [$rail xMax] || [$box yMax] <= [$rail yMin] || [$box yMin] >= [$rail yMax]} {
        continue
      }
      if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        error "[$inst getName] sits on an unreached $net_name rail at [$rail xMin] [$rail yMin]"
      }
      puts "rke: removed [$inst getName] from an unreached $net_name rail"
      odb::dbInst_destroy $inst
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] ne [$rail getTechLayer] || [$box xMin] < [$rail xMin] || [$box xMax] > [$rail xMax]
              || [$box yMin] < [$rail yMin] || [$box yMax] > [$rail yMax]} {
            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        if {[llength $kept] == [llength [$bpin getBoxes]]} {
          continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach box $kept {
          odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
      }
    }
    puts "rke: removed an unreached $net_name rail on [[$rail getTechLayer] getName] from [$rail xMin] to [$rail xMax]"
    odb::dbSBox_destroy $rail
  }
}
