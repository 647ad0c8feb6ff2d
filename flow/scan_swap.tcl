set block [ord::get_db_block]
set db [ord::get_db]

proc scan_excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# each plain flop becomes its scan twin of the same drive and threshold
# The scan flops have more pins than the plain ones, so the master can't be swapped in place:
# a twin is made, takes over the nets and then the name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN} $master_name SDFH scan_name]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster $scan_name] "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept kept out of the chains"

# Constraints that named a swapped flop went with it: read them again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
