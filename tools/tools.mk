# Commands that the Makefile runs for each step

# Synthesis: gatesyn runs the script with the settings that the Makefile exports.
SYNTHESIS = gatesyn tools/synthesis.tcl

# Floorplan to ECO: laypnr runs each stage script and exits.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# Settings of laypnr's own, which the timing-driven stages source
export LAYOUT_SETTINGS = tools/layout_settings.tcl

# Open tools: target checks in OpenROAD, the GDS and the pictures in KLayout's Python module
OPENROAD = openroad
STREAM = $(or $(PYTHON_EXE),python3)
SIGNOFF = signoff

# The team's four tools, which tools-check looks for
TOOLS = gatesyn laypnr poppy eqcheck
