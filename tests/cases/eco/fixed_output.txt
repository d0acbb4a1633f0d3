# Self-test patch of make eco-metal: the output of a cell that is not a spare (the wired tie cell
# of revision bit 0) moves to another net. The stage must refuse it.
connect u_regfile.g_revision[0].u_high H spare_0_low
