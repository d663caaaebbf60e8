# Layout commands, included by the Makefile

LAYPNR ?= laypnr

# Each flow script runs in a session of its own, which exits at the end of the script.
LAYOUT_TCL = $(LAYPNR) -no_splash -exit
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
