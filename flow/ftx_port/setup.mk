# Libraries and dont-use list of the port partition

# Threshold voltages
# LVT comes first, so flops, clock buffers, ties and taps are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at the slow corner; later stages repair at both.
export CORNER = WC
export CORNERS = slow fast

# Ring SRAM
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Dont-use list
# The platform's list bars every xp33 cell, SDF* and ICG*; it is replaced.
# DFFHQx4 is the only flop with Q and has no scan twin, so synthesis must map to DFFHQN.
# The eighteen functions below exist only as xp33, and timing repair can't upsize them.
# SDFH and ICG stay usable: they appear only where the scan swap or the RTL put them.
FTX_XP33_ONLY = A2O1A1Ixp33 \
                AOI222xp33 AOI311xp33 AOI321xp33 AOI32xp33 AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 \
                OAI222xp33 OAI311xp33 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33 OAI33xp33
override export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* $(addsuffix _ASAP7_75t_*,$(FTX_XP33_ONLY))

# Late kit update (make port-update)
# The derived kit's Liberty, extraction rules and layer RC, with every xp33 cell barred
ifneq ($(KIT_UPDATE),)
export LIB_DIR = $(KIT_UPDATE)/lib/NLDM
override export SET_RC_TCL = $(KIT_UPDATE)/setRC.tcl
override export RCX_RULES = $(KIT_UPDATE)/rcx_patterns.rules
override DONT_USE_CELLS += *xp33_ASAP7_75t_*
endif
