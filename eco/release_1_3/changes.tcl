# release 1.3 on the routed top of release 1.2, in spare cells and metal

# registers and gates of release 1.2 that the change reads or rewires
set beat_dropped {u_ingress_unpacker.beat_dropped$_DFF_P_}
set aligned {u_ingress_unpacker.aligned$_DFFE_PP_}
set aligned_inverter _28275_
set counter_buffer rebuffer8014
set status_write_buffer load_slew6841
set register_running _34220_
set status_read_decode rebuffer4529
set status_one {u_register_block.status[1]$_DFF_P_}
set read_two_gate _34257_
set held_one {u_register_front_end.held_data[1]$_DFF_P_}
set revision u_register_block.u_revision

# DROPPED_BEATS counts only drops after alignment. Every QN below is the
# complement of its register, so the counter's buffer, which took the
# complement of beat_dropped, now takes that of beat_dropped && aligned.
eco_spare framing_drop or2 [list $beat_dropped $aligned]
eco_pin framing_drop A [net_of $beat_dropped QN]
eco_pin framing_drop B [net_of $aligned QN]
eco_pin framing_drop Y eco13_framing_drop_n
eco_move $counter_buffer A eco13_framing_drop_n

# a drop before alignment
eco_spare align_drop nor2 [list $beat_dropped $aligned]
eco_pin align_drop A [net_of $beat_dropped QN]
eco_pin align_drop B [net_of $aligned_inverter Y]
eco_pin align_drop Y eco13_align_drop_local

# the register block is about 160 um away
eco_spare align_drop_buffer buf [list $beat_dropped $aligned]
eco_pin align_drop_buffer A eco13_align_drop_local
eco_pin align_drop_buffer Y eco13_align_drop

# held_data[2] on the held clock of the front end, with the port's buffer
eco_spare wdata_buffer buf [list $held_one]
eco_pin wdata_buffer A {reg_wdata[2]}
eco_pin wdata_buffer Y eco13_wdata_2

# The held clock reaches these flops 59 ps (FF) to 110 ps (SS) after the mean
# arrival that the port's budget counts from, so the data takes a chain of
# spare buffers for hold, as held_data[1] takes delay cells. Each group keeps
# one of its two buffers for later fixes.
set wdata eco13_wdata_2
for {set stage 1} {$stage <= 6} {incr stage} {
  eco_spare wdata_delay_$stage buf [list $held_one] -keep
  eco_pin wdata_delay_$stage A $wdata
  set wdata eco13_wdata_2_delay_$stage
  eco_pin wdata_delay_$stage Y $wdata
}

eco_spare held_two flop [list $held_one]
eco_register held_two {u_register_front_end.held_data[2]$_DFF_P_}
eco_pin held_two CLK [net_of $held_one CLK]
eco_pin held_two D $wdata
eco_pin held_two QN eco13_held_data_2_n
# the next flop in the chain has a later branch of the reg_clk tree
eco_scan held_two {u_register_front_end.*} held_two_scan_buffer

eco_spare held_two_inverter inv [list $held_one $status_one]
eco_pin held_two_inverter A eco13_held_data_2_n
eco_pin held_two_inverter Y eco13_held_data_2

# STATUS[2]: next = running && (align_drop || (status2 && !(write && held_data[2])))
eco_spare status_two flop [list $status_one]
eco_register status_two {u_register_block.status[2]$_DFF_P_}
eco_pin status_two D eco13_status_2_next
eco_pin status_two QN eco13_status_2_n
eco_scan status_two {u_register_block.*}

eco_spare status_keep aoi21 [list $status_one]
eco_pin status_keep A1 [net_of $status_write_buffer Y]
eco_pin status_keep A2 eco13_held_data_2
eco_pin status_keep B eco13_status_2_n
eco_pin status_keep Y eco13_status_2_keep

eco_spare status_set or2 [list $status_one]
eco_pin status_set A eco13_align_drop
eco_pin status_set B eco13_status_2_keep
eco_pin status_set Y eco13_status_2_set

eco_spare status_reset and2 [list $status_one]
eco_pin status_reset A eco13_status_2_set
eco_pin status_reset B [net_of $register_running Y]
eco_pin status_reset Y eco13_status_2_next

# read path of bit 2: the term of STATUS joins the complement of the other
# terms, !other && !(STATUS read && status2)
eco_spare status_read oai21 [list $read_two_gate]
eco_pin status_read A1 [net_of $status_read_decode Y]
eco_pin status_read A2 eco13_status_2_n
eco_pin status_read B [net_of $read_two_gate A3]
eco_pin status_read Y eco13_read_2

eco_spare read_two inv [list $read_two_gate]
eco_pin read_two A eco13_read_2
eco_pin read_two Y eco13_read_2_n
eco_move $read_two_gate A3 eco13_read_2_n

# version 0x04: bits 0 and 1 move to their tie-low cells, bit 2 to its tie-high
eco_tie $revision.g_bit\[0\] u_high u_low
eco_tie $revision.g_bit\[1\] u_high u_low
eco_tie $revision.g_bit\[2\] u_low u_high
