# TX lane edge proof

[tasks]
rtl
reach
fall_on_rise

[options]
rtl: mode prove
reach: mode cover
reach: depth 8
# The broken lane copy must fail the same checks, and bmc with --keep-going
# lists every one that it breaks.
fall_on_rise: mode bmc
fall_on_rise: depth 8
fall_on_rise: expect fail
# Each step of the global clock may or may not carry a clk_core edge, which
# covers the 2x clock and every slower one.
multiclock on
timeout 60

[engines]
rtl: abc pdr
reach: smtbmc yices
fall_on_rise: smtbmc --keep-going yices

[script]
# lane cells as the kit's Liberty functions define them
read_liberty -ignore_miss_func kit_seq.lib
read_liberty -ignore_miss_func kit_simple.lib.gz
read_liberty -ignore_miss_func kit_invbuf.lib.gz
read_slang --top rvc_tx --top rvc_tx_lane rvc_pkg.sv rvc_crc16.sv rvc_tx_lane.sv rvc_tx.sv
read_verilog -formal -sv tx_lane_edge_check.sv
hierarchy -top tx_lane_edge_check
proc

# Drop the arbiter's own checks and cut every lane input, so that the lanes
# see free values in every step and the arbiter logic falls away.
chformal -remove rvc_tx
select -assert-count 5 rvc_tx/w:flit rvc_tx/w:flit_valid rvc_tx/w:flit_start rvc_tx/w:second_half rvc_tx/w:second_sequence
cutpoint rvc_tx/w:flit rvc_tx/w:flit_valid rvc_tx/w:flit_start rvc_tx/w:second_half rvc_tx/w:second_sequence

flatten
prep -top tx_lane_edge_check

# Paths are relative to the checkout root, where make runs sby.
[files]
kit_seq.lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
kit_simple.lib.gz $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
kit_invbuf.lib.gz $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
rtl/rvc_pkg.sv
rtl/rvc_crc16.sv
rtl/rvc_tx.sv
rtl: rtl/rvc_tx_lane.sv
reach: rtl/rvc_tx_lane.sv
fall_on_rise: rvc_tx_lane.sv tests/cases/tx_lane_edge_fall_on_rise.sv
tests/tx_lane_edge_check.sv
