# spare groups of both levels (plan, Spare cells)
export SPARE_CELLS = sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 2 sg13g2_a21oi_1 2 \
  sg13g2_o21ai_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 \
  sg13g2_buf_2 1 sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_TIE_FANOUT = 8
export SPARE_TILE = 180
export SPARE_REGISTERS_PER_GROUP = 400
export SPARE_EDGE = 10
export SPARE_FENCE_HALO = 60
export SPARE_REACH_TARGET = 135
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/spares_complete.tcl
