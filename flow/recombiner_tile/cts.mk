# recombiner_tile settings for the clock tree

# Port budgets count from the built tree, so the SDC is read again after
# CTS and timing is repaired there instead of inside the CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
