source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set excluded $::env(SCAN_EXCLUDE)

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan swap: [$inst getName]/$pin is not connected"
  }
  return $net
}

# SCAN TWINS
# ASAP7 has scan flops only with QN, so each DFFHQN becomes the SDFH of the
# same drive and threshold voltage. Flops with an asynchronous set or reset
# have no twin and get a mux on D. Until the stitch each scan input takes the
# flop's own data net, so no timing endpoint is left open.
set swapped 0
set muxed 0
set left 0
set inverted_enable NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {$excluded ne "" && [regexp $excluded $name]} {
    incr left
    continue
  }

  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive vt]} {
    set data [pin_net $inst D]
    set clock [pin_net $inst CLK]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $data
    if {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    incr swapped
    continue
  }

  if {[regexp {^DFFASRHQNx1_ASAP7_75t_(.*)$} $master_name -> vt]} {
    if {$inverted_enable eq "NULL"} {
      set inverted_enable [odb::dbNet_create $block scan_enable_n]
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_enable_inverter]
      [$inverter findITerm A] connect $scan_enable
      [$inverter findITerm Y] connect $inverted_enable
    }
    set data [pin_net $inst D]
    set mux_out [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    [$mux findITerm A1] connect $scan_enable
    [$mux findITerm A2] connect $data
    [$mux findITerm B1] connect $inverted_enable
    [$mux findITerm B2] connect $data
    [$mux findITerm Y] connect $mux_out
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $mux_out
    incr muxed
    continue
  }

  error "scan swap: $name ($master_name) has no scan form"
}

puts "scan swap: $swapped flops swapped, $muxed behind a scan mux, $left left off the chains"
write_db $::env(RESULT_DB)
