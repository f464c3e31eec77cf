# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
MACROS = fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_128x64
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

VT = L SL
CELL_LEFS = $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
vt_libs = $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call vt_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call vt_libs,FF) $(MACRO_LIBS)

# tiny drives and flops without a scan twin are never used. SLVT is kept for the repairs behind the clock
# tree, which the 25% limit on its share of cells bounds.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SLVT_CELLS = *_SL
SCAN_TWINS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# synthesis
# scan flops come in by the swap after the floorplan
SYNTH_DONT_USE = $(DONT_USE) $(SLVT_CELLS) SDF*
SYNTH_SDC = constraints/func.sdc
SYNTH_EFFORT =
SYNTH_KEEP_UNITS ?= axis_rx ingress_fifo credit_port dispatcher context_init engine layer_demux entry_queue

# leaf clock gates
# units behind a root gate get none, because their clock already stops at idle and a second gate level would
# only deepen their tree.
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
CLOCK_GATE_MIN_BITS = 8
CLOCK_GATE_EXCLUDE = g_engine*.u_engine u_context_init u_roi_queue u_bg_queue

# floorplan
CORE_WIDTH = 230.526
CORE_HEIGHT = 184.410
CORE_MARGIN = 2
MACRO_HALO = 2
PIN_CHANNEL = 6
QUEUE_CHANNEL = 20
WEST_STRIP = 24
EAST_STRIP = 54
TAP_DISTANCE = 25
# a layout whose signal pins the floorplan takes over, for a design that drops into its place
PIN_SOURCE =

# scan
SCAN_CHAINS = 16
SCAN_EXCLUDE = *.rst_delay* *.rst_sync*
SYNC_FIRST_STAGE = *u_sync_*.meta*

# power grid
BUMP_PITCH = 50
MESH_STRAPS = 7
MESH_WIDTH = 2.0

# placement
PLACE_DENSITY = 0.60

# repairs
# the base's repairs aim at sign-off through the router's own margin factors, with no setup margin
REPAIR_AIM = 1
SETUP_MARGIN = 0

# clock tree
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
HOLD_MARGIN = 0

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
ROUTING_ADJUSTMENT = 0.25

# late changes
ECO_WINDOW = 3

# the kit's own layout of AO211x2 breaks GATE.ACTIVE.S.4, which no cell of the base breaks, so late changes
# never place it
ECO_DONT_USE = AO211x2_ASAP7_75t_*

# fill
FILL_CELLS = $(foreach vt,$(VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
