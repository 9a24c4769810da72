# Synthesis of an ECO patch unit alone

PATCH_SYNTH_SCRIPT := tools/patch_synth.tcl
PATCH_SYNTH_RUN = $(SYNTH) $(PATCH_SYNTH_SCRIPT)

# The router's own commands for the ECO stages
export ECO_HOOKS := tools/eco_hooks.tcl
