set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# SWAP
# The netlist has plain DFFHQN flops. Each becomes the SDFH of the same size and threshold, whose
# functional output has the same polarity, and its SE joins the scan enable port. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
    if {[regexp {^DFF|^DHL|^DLL} $master]} {
      error "scan: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  # The scan flop has two more pins, so odb cannot swap the master in place: a new instance takes
  # over the connections and then the name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::info FLW 901 "Scan: $swapped flops swapped for SDFH."
