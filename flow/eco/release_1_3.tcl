# Release 1.3 from release 1.2's spare cells: STATUS.off and ID 0x4348_0002.
# Each entry connects a pin of a spare cell, or the D pin of a kept flop, to a
# net of the routed top; a name that the database lacks is a new net. Inputs
# left out stay on their tie cells.

# event register of STATUS.off, intake group
set eco_connections {
  spare_intake_inv_0        A        u_intake.rule_start
  spare_intake_inv_0        Y        eco_rule_start_n
  spare_intake_nor2_0       A        eco_rule_start_n
  spare_intake_nor2_0       B        u_registers.enable
  spare_intake_nor2_0       Y        eco_off_event_next
  spare_intake_flop_0       D        eco_off_event_next
  spare_intake_flop_0       Q        u_intake.flag_off
  spare_intake_buf_0        A        clknet_6_18__f_clk
  spare_intake_buf_0        X        eco_clock_intake
  spare_intake_flop_0       CLK      eco_clock_intake
  spare_intake_flop_0       RESET_B  reset_tree_leaf1_10_out
  spare_intake_flop_0       SCE      net4782
}

# STATUS.off, set wins over the W1C clear, grid_south group
lappend eco_connections {*}{
  spare_grid_south_nand2_0  A        _01456_
  spare_grid_south_nand2_0  B        eco_wdata_5_south
  spare_grid_south_nand2_0  Y        eco_off_keep
  spare_grid_south_a21oi_0  A1       eco_off_keep
  spare_grid_south_a21oi_0  A2       u_registers.flags[5]
  spare_grid_south_a21oi_0  B1       u_intake.flag_off
  spare_grid_south_a21oi_0  Y        eco_off_next_n
  spare_grid_south_inv_0    A        eco_off_next_n
  spare_grid_south_inv_0    Y        eco_off_next
  spare_grid_south_flop_0   D        eco_off_next
  spare_grid_south_flop_0   Q        u_registers.flags[5]
  spare_grid_south_buf_0    A        clknet_6_11__f_clk
  spare_grid_south_buf_0    X        eco_clock_registers
  spare_grid_south_flop_0   CLK      eco_clock_registers
  spare_grid_south_flop_0   RESET_B  reset_tree_leaf0_26_out
  spare_grid_south_flop_0   SCE      net4164
}

# write data bit 5 from the APB bridge at the north end, through the spare
# buffers of three groups on the way
lappend eco_connections {*}{
  spare_bridge_buf_0        A        u_bridge.hold_wdata[5]
  spare_bridge_buf_0        X        eco_wdata_5_north
  spare_grid_north_buf_0    A        eco_wdata_5_north
  spare_grid_north_buf_0    X        eco_wdata_5_middle
  spare_replay_buf_0        A        eco_wdata_5_middle
  spare_replay_buf_0        X        eco_wdata_5_south
}

# read data bit 5: STATUS.off
lappend eco_connections {*}{
  spare_grid_south_nand2_1  A        _00967_
  spare_grid_south_nand2_1  B        u_registers.flags[5]
  spare_grid_south_nand2_1  Y        eco_status_off_n
  spare_grid_south_inv_1    A        _01001_
  spare_grid_south_inv_1    Y        eco_read5_n
  spare_grid_south_o21ai_0  A1       eco_read5_n
  spare_grid_south_o21ai_0  B1       eco_status_off_n
  spare_grid_south_o21ai_0  Y        eco_read5_next
  {u_registers.read_data[5]$_DFFE_PP0P_} D eco_read5_next
}

# read data bits 0 and 1: ID 0x4348_0002
lappend eco_connections {*}{
  spare_grid_south_mux2_0   S        _01150_
  spare_grid_south_mux2_0   A1       _00965_
  spare_grid_south_mux2_0   X        eco_read0_next
  {u_registers.read_data[0]$_DFFE_PP0P_} D eco_read0_next
  spare_grid_south_xor2_0   A        _00971_
  spare_grid_south_xor2_0   B        _01150_
  spare_grid_south_xor2_0   X        eco_read1_flip
  spare_grid_south_nor2_0   A        eco_read1_flip
  spare_grid_south_nor2_0   Y        eco_read1_next
  {u_registers.read_data[1]$_DFFE_PP0P_} D eco_read1_next
}

# The nets named by number are checked against the cell that drives them in
# release 1.2, so that a rebuilt database with other names stops the edit.
set eco_expected_drivers {
  _01456_  sg13g2_nor2b_2
  _00967_  sg13g2_and2_2
  _01001_  sg13g2_or4_2
  _01150_  sg13g2_or2_2
  _00965_  sg13g2_o21ai_1
  _00971_  sg13g2_or4_2
  net4782  sg13g2_buf_1
  net4164  sg13g2_inv_1
}

# each new flop follows a chained flop of the clk domain beside its group
set eco_chain_after {
  spare_intake_flop_0       {u_intake.rule_data[26]$_DFF_P_}
  spare_grid_south_flop_0   {u_replay.stream_address[6]$_DFF_P_}
}
