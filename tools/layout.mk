# Layout commands, included by the Makefile

LAYPNR ?= laypnr

# Each flow script runs in a session of its own, which exits at the end of the script.
LAYOUT_TCL = $(LAYPNR) -no_splash -exit
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# The router's tree builder spends skew on data paths unless it is bounded, so the partition's tree gets a
# limit on all skew, the reserve for routing included.
TREE_OPTIONS ?= -max_skew 40

# The router's hold repair also pads ends that already meet the hold margin, out of their setup slack, for
# coupling and variation that the margin covers already. Both levels have it pad only the ends that miss it.
HOLD_OPTIONS ?= -hold_missed_only
