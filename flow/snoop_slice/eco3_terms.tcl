# Revision 3.3 terms in the released slice

# The credit register's input: the response valid register ANDed with the released reset
set credit [register u_query_engine.ms_qrsp_credit_reg]
set credit_and [driver [pin_net $credit D] AND2x*]
set valid_inverse [pin_net [register u_query_engine.response_valid] QN]
foreach pin {A B} {
  set net [pin_net $credit_and $pin]
  set source [driver $net *]
  if {[string match INV* [[$source getMaster] getName]] && [through_buffers [pin_net $source A]] eq $valid_inverse} {
    dict set terms response_valid $net
    dict set terms response_valid_inverse [pin_net $source A]
  } else {
    set reset_released $net
  }
}
if {![dict exists $terms response_valid] || ![info exists reset_released]} {
  error "ECO: the credit register's AND2 does not take the response valid register and the reset"
}
dict set terms reset_inverse [pin_net [driver [through_buffers $reset_released] INV*] A]

# The ID load: the AND4 on the C pin of the AO221 ahead of the AO32 at the input of each ID bit that is 1
set loads {}
foreach bit {17 30} {
  set select [driver [pin_net [register u_apb.apb_prdata\[$bit\]] D] AO32x*]
  set value [driver [pin_net $select A1] AO221x*]
  dict set loads [[pin_net $value C] getName] [pin_net $value C]
}
if {[dict size $loads] != 1} {
  error "ECO: ID bits 17 and 30 are loaded by different terms: [dict keys $loads]"
}
set id_load [lindex [dict values $loads] 0]
set write_inverter [driver [pin_net [driver $id_load AND4x*] D] INV*]
if {[[through_buffers [pin_net $write_inverter A]] getName] ne "apb_pwrite"} {
  error "ECO: the ID load's D input is not the inverse of apb_pwrite"
}
dict set terms id_load $id_load

# clk_ready, true: the inverter on the register's output
set inverters {}
foreach iterm [[pin_net [register u_bist.clk_ready] QN] getITerms] {
  if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
    lappend inverters [$iterm getInst]
  }
}
if {[llength $inverters] != 1} {
  error "ECO: clk_ready's output drives [llength $inverters] inverters, expected one"
}
dict set terms clk_ready [pin_net [lindex $inverters 0] Y]
dict set terms id_bit1 [pin_net [register u_apb.apb_prdata\[1\]] D]
dict set terms id_bit8 [pin_net [register u_apb.apb_prdata\[8\]] D]
