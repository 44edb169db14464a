# Simulator runs of the project's own checks (scripts/checks.mk), four-state on 4 threads

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS := -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAMS = +define+FUNCTIONAL $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/, \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(addsuffix .v,$(MACROS_rle_part) $(MACROS_ornans_rle)))

# A run that hangs is ended and fails
SIM_WALL_S ?= 1200

# Gate netlist from X without timing: bench, files, log, plusargs
sim_gates = timeout $(SIM_WALL_S) $(SIM) sim --top $(1) -nospecify --threads 4 --seed 1 $(SIM_CELLS) $(SIM_SRAMS) $(2) $(4) > $(3) 2>&1

# RTL with the kit's models behind its wrappers: bench, files, log, plusargs
sim_rtl = timeout $(SIM_WALL_S) $(SIM) sim --top $(1) --threads 4 --seed 1 $(SIM_CELLS) $(SIM_SRAMS) $(RTL_FILES) $(2) $(4) > $(3) 2>&1
