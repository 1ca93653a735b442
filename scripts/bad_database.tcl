# Bad databases for the project's own checks

read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

switch $::env(BAD_CASE) {
  channel {
    # move the east slice 4 um further east, widening its channel past 12 um
    set inst [$block findInst u_slice3]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 4 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus FIRM
    puts "bad database: u_slice3 moved from $x to [lindex [$inst getLocation] 0]"
  }
  test_mux {
    # gate one read data bit and one address bit of bank 0 with scan_en
    set macro [$block findInst {g_bank\[0\].u_sram.u_ram}]
    set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set read_net [[$macro findITerm {rd_out[0]}] getNet]
    set read_gate [odb::dbInst_create $block $gate_master bad_read_gate]
    set gated_read [odb::dbNet_create $block bad_read_net]
    foreach pin [$read_net getITerms] {
      if {[$pin isInputSignal]} {
        $pin disconnect
        $pin connect $gated_read
      }
    }
    [$read_gate findITerm A] connect $read_net
    [$read_gate findITerm B] connect $scan_enable
    [$read_gate findITerm Y] connect $gated_read

    set address_pin [$macro findITerm {addr_in[0]}]
    set address_net [$address_pin getNet]
    set address_gate [odb::dbInst_create $block $gate_master bad_address_gate]
    set gated_address [odb::dbNet_create $block bad_address_net]
    $address_pin disconnect
    $address_pin connect $gated_address
    [$address_gate findITerm A] connect $address_net
    [$address_gate findITerm B] connect $scan_enable
    [$address_gate findITerm Y] connect $gated_address
    puts "bad database: scan_en gates rd_out\[0\] and addr_in\[0\] of [$macro getName]"
  }
  default {
    error "bad database: unknown case $::env(BAD_CASE)"
  }
}

write_db $::env(BAD_OUTPUT)
