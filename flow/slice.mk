# Slice flow settings

SLICE_TOP = encap_slice
SLICE_DIR = $(BUILD)/encap_slice

# synthesis
SLICE_RTL = $(addprefix rtl/,encap_pkg.sv encap_slice.sv slice_bcast.sv slice_resolve.sv \
  slice_fetch.sv mbist_ctrl.sv sram_256x128.sv sram_256x64.sv sync_2ff.sv reset_sync.sv)
SLICE_PERIOD_PS = 833
SLICE_MACROS = fakeram_256x128 fakeram_256x64
SLICE_ICG_MIN_FLOPS = 4

# floorplan
SLICE_UTILIZATION = 48
SLICE_CHANNEL_UM = 7.0
SLICE_HALO_UM = 1.0
SLICE_CORE_MARGIN_UM = 1.08
SLICE_PIN_LAYER = M5
SLICE_PIN_PITCH_TRACKS = 3

# scan
SLICE_SCAN_CHAINS = 8
SLICE_SCAN_MAX_FLOPS = 3000

# placement
SLICE_PLACE_DENSITY = 0.62
SLICE_MODES = func mbist

# routing
SLICE_MIN_LAYER = M1
SLICE_SIGNAL_MIN_LAYER = M2
SLICE_MAX_LAYER = M6
SLICE_LAYER_ADJUSTMENT = 0.25
