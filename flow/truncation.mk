# ----------------------------------------------------------------
# truncation.mk : layout settings of release 1.4
# ----------------------------------------------------------------
# Release 1.4 is a metal-only fix on release 1.3's routed database, so
# release 1.3's settings stand: they name the layers, the scan rules and
# the spare groups that the fix reads.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))spares.mk

# ----------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------
# Release 1.3's leaves run on M4 and M5. Rerouted up to M7, a leaf that
# gained a flip-flop took 29 more vias and moved its other sinks by up
# to 2.3 ps at SS (run truncation-3).
export FIX_MAX_CLK_ROUTING_LAYER = M5
