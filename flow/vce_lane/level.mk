# SYNTHESIS
RTL_FILES += $(wildcard $(CURDIR)/rtl/lane/*.sv)
KERNEL_MACRO := fakeregfile_64x64
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(KERNEL_MACRO).lef
MACRO_LIBS_SS := $(PLATFORM_DIR)/lib/NLDM/$(KERNEL_MACRO).lib

# FLOORPLAN
# CORE_SIDE comes from the first synthesis's area (doc/physical.rst).
CORE_SIDE := 98.28
CORE_MARGIN := 1.08
CHANNEL_PINS_PER_UM := 24
PIN_MIN_GAP := 14
MACRO_HALO := 1.08

# SCAN
SCAN_CHAINS := scan_in[0]:scan_out[0]:dsp_clk scan_in[1]:scan_out[1]:dsp_clk \
  scan_in[2]:scan_out[2]:dsp_clk scan_in[3]:scan_out[3]:dsp_clk

export CORE_SIDE CORE_MARGIN CHANNEL_PINS_PER_UM PIN_MIN_GAP

# FINISH
# The kernel macro ships no GDS, so it stays an empty cell in the stream.
GDS_ALLOW_EMPTY := $(KERNEL_MACRO)

# CLOCK TREE
# The macro taps hang three levels below the root, so that the macros are
# clocked about as late as the earliest registers.
CTS_MACRO_DEPTH := 3
# Hold inside a lane reads some ps worse in flat timing than in the lane
# alone, so the lane keeps 10 ps at FF after routing.
HOLD_MARGIN := 15
HOLD_FLOOR := 10
# Extraction took 6 ps of hold from the global-route estimate (lane-final-7:
# 9.3 ps at FF), so the repair after global routing aims at 20 ps.
ROUTE_HOLD_MARGIN := 10

# PLACEMENT
# Every input gets a buffer at its pin, so that the top drives no wire inside
# the lane. A view gives such a wire as one capacitance at the pin, and the
# kxp_phase registers, placed near the compare logic, hung up to 15.4 fF of
# wire on their pins: the top then read their hold 4.4 ps optimistic and
# setup 4.2 ps pessimistic against flat timing (runs/views-3.rst).
BUFFER_PORTS := inputs

# VIEWS
# The top must deliver edges of at most 60 ps at the lane's data inputs. The
# hold cells there (HB4xp67) take about 8 ps longer at 60 ps than at the 17 ps
# that signoff's BUFx4 driver gives (doc/physical.rst, Lane views).
VIEW_INPUT_SLEW := 60
# The views' clock-to-output holds for a load close to the pin. With a long
# wire behind it, the lane's weak output buffer and its own wire to the pin
# form one RC net, which the view cannot model: u_lane0/upd_valid, with 29 fF
# on it in release 1.0, reached its load about 35 ps later in flat timing
# than on the view. The hand-off views therefore hold a parent to the 5 fF
# that the lane is signed off with.
VIEW_OUTPUT_CAP := 5
