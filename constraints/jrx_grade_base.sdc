# Indialite-JRX speed grade base: core_clk at 1.0625 GHz (26.297 Gbps lanes, 3.1875 GSa/s)
#
# The one source of the grade's clock periods, setup uncertainties and lane
# data window, in ps (Indialite-JRX specification, Speed grades). The
# functional and flow constraints of both levels read it, by the grade that
# JRX_GRADE names, so that no second copy of these figures exists. Setup
# uncertainty is 3% of each period; hold uncertainty is the same 8 ps at
# every grade and stays in the levels' files.

# core_clk, and cfg_clk at core_clk / 2 with rising edges aligned
set ::jrx_grade(name) base
set ::jrx_grade(core_period) 941.176
set ::jrx_grade(cfg_period) 1882.353
set ::jrx_grade(core_setup_uncertainty) 28.235
set ::jrx_grade(cfg_setup_uncertainty) 56.471

# Forwarded lane clocks, the lane rate over 66
set ::jrx_grade(lane_period) 2509.804
set ::jrx_grade(lane_setup_uncertainty) 75.294

# Lane data is valid this long either side of the forwarded clock's edge at the top's pins
set ::jrx_grade(lane_window) 450.000
