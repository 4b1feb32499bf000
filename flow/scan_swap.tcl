# each flip-flop becomes its kit's scan twin in place, with the same name, pins and nets
set block [ord::get_db_block]
set db [ord::get_db]
set from $::env(SCAN_FLOP_FROM)
set to $::env(SCAN_FLOP_TO)
set scan_enable_pin $::env(SCAN_ENABLE_PIN)

# the enable port may drive nothing yet
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp "^${from}\$" $name]} {
    continue
  }
  set twin_name [regsub "^${from}\$" $name $to]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm $scan_enable_pin] connect $enable_net
  incr swapped
}
puts "scan flops swapped: $swapped"
