# one cluster: a scan register, inverters, gates for conditions and decode
# terms, a complex gate pair for a mux, an XOR and a buffer, all RVT
SPARE_CELLS = flop_0=SDFHx1_ASAP7_75t_R inv_0=INVx2_ASAP7_75t_R inv_1=INVx2_ASAP7_75t_R \
	nand2_0=NAND2x1_ASAP7_75t_R nand2_1=NAND2x1_ASAP7_75t_R nor2_0=NOR2x1_ASAP7_75t_R nor2_1=NOR2x1_ASAP7_75t_R \
	nand3_0=NAND3x1_ASAP7_75t_R nor3_0=NOR3x1_ASAP7_75t_R aoi21_0=AOI21x1_ASAP7_75t_R oai21_0=OAI21x1_ASAP7_75t_R \
	aoi22_0=AOI22x1_ASAP7_75t_R ao22_0=AO22x1_ASAP7_75t_R xor2_0=XOR2x1_ASAP7_75t_R buf_0=BUFx2_ASAP7_75t_R
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R

# reach R: a single-stage spare gate and its ECO wire take at most 10% of
# the 840 ps period at SS, from a 40 ps input slew
SPARE_BUDGET_PS = 84
SPARE_SLEW_PS = 40
SPARE_REACH_CELLS = INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R \
	NOR3x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R

# spread: a lattice of R less the cluster's own extent
SPARE_SPREAD_UM = 4
SPARE_PITCH_UM = 34

# tie nets stay on the lowest two routing layers
SPARE_ROUTING_LAYER = M3
