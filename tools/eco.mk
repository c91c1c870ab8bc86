# RELEASE 1.1 ECO
# The patched RTL is synthesised by the main synthesis script into its own folder, and the added logic alone by a
# short script of the same cell rules.
SYNTHESIZE_MMSE = gatesyn --run-record $(MMSE)/logs/synth.json tools/synth.tcl
SYNTHESIZE_LOADING = gatesyn tools/eco_synth.tcl
