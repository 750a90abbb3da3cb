# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT)

# LAYOUT
# The router reads OpenROAD scripts. Its databases are its own, so layouts leave it as DEF.
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# PICTURES
VIEW_RUN = openroad -no_init -no_splash -exit

TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
