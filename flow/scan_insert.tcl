set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set test_clock [[$block findBTerm test_clk] getNet]

# Scan inputs are tied low until the chains are stitched. The tie is kept from
# repair, which would else buffer a net of several thousand pins.
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

# swap every flop but the shift ring, which runs on the test clock pin, and
# the spares
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match {sg13g2_*df*} $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {$master ne "sg13g2_dfrbpq_1"} {
    error "scan swap: [$inst getName] is a $master, which has no scan twin here"
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $test_clock} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D RESET_B Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $tie_net
  [$scan findITerm SCD] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}

$tie_net setDoNotTouch 1

utl::info FLW 901 "scan swap: $swapped flops to sg13g2_sdfrbpq_1, [llength $kept] left on the test clock: [join $kept {, }]"
