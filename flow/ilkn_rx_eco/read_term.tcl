# READ DATA
# LANES_LOST and ALIGN_LOST reach the read data flops through one OR term
# each, which is 1 only in the decode cycle of a read at 0x007 (or 0x001 for
# bit 1). At every other address the term is 0, so each read data flop keeps
# the cone it has and only gains the term. The resynthesized read mux would
# instead replace the whole cone of 25 flops. Every flop output here is QN.
set read_port u_register_port
set read_lost u_top_registers.lanes_lost
set read_cells 0

proc read_cell {master inputs output} {
  global read_cells
  set name eco_read_[incr read_cells]
  eco_cell $name $master
  foreach {pin local} $inputs {
    eco_connect $name $pin $local
  }
  eco_connect $name Y $output
}

# DECODE
# The read data flops hold their value through a core reset, so the term is
# held off while core_reset is high.
eco_source reset_n register core_reset QN
eco_source state0_n register $read_port.core_state\[0\] QN
eco_source state1_n register $read_port.core_state\[1\] QN
eco_source write_n register $read_port.core_write QN
for {set bit 0} {$bit < 12} {incr bit} {
  eco_source address${bit}_n register $read_port.core_address\[$bit\] QN
}

read_cell AND4x1_ASAP7_75t_R {A state1_n B address3_n C address4_n D address5_n} high_a
read_cell AND4x1_ASAP7_75t_R {A address6_n B address7_n C address8_n D address9_n} high_b
read_cell AND4x1_ASAP7_75t_R {A address10_n B address11_n C write_n D reset_n} high_c
read_cell AND3x1_ASAP7_75t_R {A high_a B high_b C high_c} read_top

read_cell OR4x1_ASAP7_75t_R {A state0_n B address0_n C address1_n D address2_n} low_7
read_cell INVx1_ASAP7_75t_R {A low_7} low_7_n
read_cell AND2x2_ASAP7_75t_R {A read_top B low_7_n} select_7
read_cell INVx3_ASAP7_75t_R {A select_7} select_7_n

read_cell OR2x2_ASAP7_75t_R {A state0_n B address0_n} low_1
read_cell INVx1_ASAP7_75t_R {A low_1} low_1_n
read_cell AND4x1_ASAP7_75t_R {A read_top B address1_n C address2_n D low_1_n} select_1
read_cell INVx1_ASAP7_75t_R {A select_1} select_1_n

# TERMS
eco_source align_lost_n register u_top_registers.align_lost QN
read_cell NOR2x1_ASAP7_75t_R {A align_lost_n B select_1_n} align_term
for {set bit 0} {$bit < 24} {incr bit} {
  eco_source lost${bit}_n register $read_lost\[$bit\] QN
  eco_source old${bit} register $read_port.core_read_data\[$bit\] D
  read_cell NOR2x1_ASAP7_75t_R [list A lost${bit}_n B select_7_n] term$bit
  if {$bit == 1} {
    read_cell OR3x1_ASAP7_75t_R [list A old$bit B term$bit C align_term] new$bit
  } else {
    read_cell OR2x2_ASAP7_75t_R [list A old$bit B term$bit] new$bit
  }
  eco_redirect_register $read_port.core_read_data\[$bit\] D new$bit
}
puts "eco: read term of $read_cells cells"
