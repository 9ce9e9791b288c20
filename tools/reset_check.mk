# Simulator options of the four-state reset check
# -nospecify lets a netlist run on the kit's cell models without their timing.
RESET_CHECK_SIM_FLAGS := -nospecify
reset_check_sim = $(SIM) $(RESET_CHECK_SIM_FLAGS) $(addprefix +define+,$(3)) $(2) --top $(1)
