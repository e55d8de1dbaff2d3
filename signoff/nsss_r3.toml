# Sign-off of revision 3 of nsss, the interrupt on an aborted run, made by
# metal only on revision 2 of release 1.1
include = "signoff/nsss.limits.toml"
name = "nsss-r3"
design = "designs/nsss_r3.json"

# base is revision 2's folder, build revision 3's own
[vars]
base = "build/nsss_eco"
build = "build/nsss_r3"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clk_period = "868.05" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Only wires and vias change: every cell keeps its master and place, fill
# too, the tree keeps its sinks, and M5 to M7 with their vias keep every shape
#
# The new register is the spare flip-flop of cluster 6 under the new
# netlist's name, so the tree sees one sink renamed. Three inputs of the
# patch are wired on M5 in revision 2 and no buffered copy of them is free of
# M5, so their new wires on M2 to M4 leave M5 and V4 without their old
# segments.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6", "V7"]
except = ["spare_c6_sdfh", "u_regs.abort_irq_enable$_SDFFE_PP0P_", "_080729_", "_081125_"]
reason = "revision 3 is a change of function by metal only on revision 2: spare cells are rewired on M1 to M4; the renamed spare flip-flop and the two patch inputs that revision 2 wires on M5 are excepted"

# Standard-cell energy per core cycle on the workload, in pJ, no higher than
# release 1.2's figure from run r25 of 77a5e84, rounded up in the last place
[[goal]]
figure = "cell_energy_pj"
value = "(power_mw - macro_power_mw) * period_ns"
max = 39.076

# The kit's models OR new data into old, and 64x28 has none: ours write plainly
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched after global placement"

# Synthesis merges each of these with a register of equal value (the sign
# copies above a product's width, the RE word's repeated sign bits and the
# energy unit's delayed group end) and recodes the ramp counter with it. The
# optimised reading of the RTL that a release adds keeps the other twin, so
# what they feed rests on random cycles.
[[retimed]]
registers = ["u_fft.d*_w*_high[21]", "u_input.x*_high[22]", "u_energy.high_low[20]", "re_wr_data[13]", "re_wr_data[14]", "re_wr_data[30]", "re_wr_data[31]", "u_energy.word_last", "u_energy.ramp[*]"]
reason = "synthesis merges each with a register of equal value, and the ramp counter is recoded with it"

# Each reset enters a synchronizer of two stages, and the third flip-flop is
# the domain's reset register
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous pin, synchronized in u_core_reset"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
stages = 2
reason = "asynchronous pin, synchronized in u_axi_reset"

# The AXI4-Lite responses are OKAY (0) or SLVERR (2), so bit 0 never changes
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface uses OKAY and SLVERR only, whose bit 0 is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "only whole 32-bit words are decoded, so the byte offset is ignored, as the interface states"

# Feed points where the top's M8 straps cross the block's M7 straps of the
# same net, as for revisions 1 and 2, since the grid is frozen.
[power]
# power.sources: written by scripts/power_sources.py from the feed points that flow/pdn.tcl generates; do not edit by hand
sources.VDD = [
  ["M7", 12.940, 7.820],
  ["M7", 23.180, 7.820],
  ["M7", 33.420, 7.820],
  ["M7", 43.660, 7.820],
  ["M7", 53.900, 7.820],
  ["M7", 64.140, 7.820],
  ["M7", 74.380, 7.820],
  ["M7", 84.620, 7.820],
  ["M7", 94.860, 7.820],
  ["M7", 105.100, 7.820],
  ["M7", 115.340, 7.820],
  ["M7", 125.580, 7.820],
  ["M7", 135.820, 7.820],
  ["M7", 146.060, 7.820],
  ["M7", 156.300, 7.820],
  ["M7", 166.540, 7.820],
  ["M7", 176.780, 7.820],
  ["M7", 187.020, 7.820],
  ["M7", 197.260, 7.820],
  ["M7", 207.500, 7.820],
  ["M7", 217.740, 7.820],
  ["M7", 12.940, 28.300],
  ["M7", 23.180, 28.300],
  ["M7", 33.420, 28.300],
  ["M7", 43.660, 28.300],
  ["M7", 53.900, 28.300],
  ["M7", 64.140, 28.300],
  ["M7", 74.380, 28.300],
  ["M7", 84.620, 28.300],
  ["M7", 94.860, 28.300],
  ["M7", 105.100, 28.300],
  ["M7", 115.340, 28.300],
  ["M7", 125.580, 28.300],
  ["M7", 135.820, 28.300],
  ["M7", 146.060, 28.300],
  ["M7", 156.300, 28.300],
  ["M7", 166.540, 28.300],
  ["M7", 176.780, 28.300],
  ["M7", 187.020, 28.300],
  ["M7", 197.260, 28.300],
  ["M7", 207.500, 28.300],
  ["M7", 217.740, 28.300],
  ["M7", 12.940, 48.780],
  ["M7", 23.180, 48.780],
  ["M7", 33.420, 48.780],
  ["M7", 43.660, 48.780],
  ["M7", 53.900, 48.780],
  ["M7", 64.140, 48.780],
  ["M7", 74.380, 48.780],
  ["M7", 84.620, 48.780],
  ["M7", 94.860, 48.780],
  ["M7", 105.100, 48.780],
  ["M7", 115.340, 48.780],
  ["M7", 125.580, 48.780],
  ["M7", 135.820, 48.780],
  ["M7", 146.060, 48.780],
  ["M7", 156.300, 48.780],
  ["M7", 166.540, 48.780],
  ["M7", 176.780, 48.780],
  ["M7", 187.020, 48.780],
  ["M7", 197.260, 48.780],
  ["M7", 207.500, 48.780],
  ["M7", 217.740, 48.780],
  ["M7", 12.940, 69.260],
  ["M7", 23.180, 69.260],
  ["M7", 33.420, 69.260],
  ["M7", 43.660, 69.260],
  ["M7", 53.900, 69.260],
  ["M7", 64.140, 69.260],
  ["M7", 74.380, 69.260],
  ["M7", 84.620, 69.260],
  ["M7", 94.860, 69.260],
  ["M7", 105.100, 69.260],
  ["M7", 115.340, 69.260],
  ["M7", 125.580, 69.260],
  ["M7", 135.820, 69.260],
  ["M7", 146.060, 69.260],
  ["M7", 156.300, 69.260],
  ["M7", 166.540, 69.260],
  ["M7", 176.780, 69.260],
  ["M7", 187.020, 69.260],
  ["M7", 197.260, 69.260],
  ["M7", 207.500, 69.260],
  ["M7", 217.740, 69.260],
  ["M7", 12.940, 89.740],
  ["M7", 23.180, 89.740],
  ["M7", 33.420, 89.740],
  ["M7", 43.660, 89.740],
  ["M7", 53.900, 89.740],
  ["M7", 64.140, 89.740],
  ["M7", 74.380, 89.740],
  ["M7", 84.620, 89.740],
  ["M7", 94.860, 89.740],
  ["M7", 105.100, 89.740],
  ["M7", 115.340, 89.740],
  ["M7", 125.580, 89.740],
  ["M7", 135.820, 89.740],
  ["M7", 146.060, 89.740],
  ["M7", 156.300, 89.740],
  ["M7", 166.540, 89.740],
  ["M7", 176.780, 89.740],
  ["M7", 187.020, 89.740],
  ["M7", 197.260, 89.740],
  ["M7", 207.500, 89.740],
  ["M7", 217.740, 89.740],
  ["M7", 12.940, 110.220],
  ["M7", 23.180, 110.220],
  ["M7", 33.420, 110.220],
  ["M7", 43.660, 110.220],
  ["M7", 53.900, 110.220],
  ["M7", 64.140, 110.220],
  ["M7", 74.380, 110.220],
  ["M7", 84.620, 110.220],
  ["M7", 94.860, 110.220],
  ["M7", 105.100, 110.220],
  ["M7", 115.340, 110.220],
  ["M7", 125.580, 110.220],
  ["M7", 135.820, 110.220],
  ["M7", 146.060, 110.220],
  ["M7", 156.300, 110.220],
  ["M7", 166.540, 110.220],
  ["M7", 176.780, 110.220],
  ["M7", 187.020, 110.220],
  ["M7", 197.260, 110.220],
  ["M7", 207.500, 110.220],
  ["M7", 217.740, 110.220],
  ["M7", 12.940, 130.700],
  ["M7", 23.180, 130.700],
  ["M7", 33.420, 130.700],
  ["M7", 43.660, 130.700],
  ["M7", 53.900, 130.700],
  ["M7", 64.140, 130.700],
  ["M7", 74.380, 130.700],
  ["M7", 84.620, 130.700],
  ["M7", 94.860, 130.700],
  ["M7", 105.100, 130.700],
  ["M7", 115.340, 130.700],
  ["M7", 125.580, 130.700],
  ["M7", 135.820, 130.700],
  ["M7", 146.060, 130.700],
  ["M7", 156.300, 130.700],
  ["M7", 166.540, 130.700],
  ["M7", 176.780, 130.700],
  ["M7", 187.020, 130.700],
  ["M7", 197.260, 130.700],
  ["M7", 207.500, 130.700],
  ["M7", 217.740, 130.700],
  ["M7", 12.940, 151.180],
  ["M7", 23.180, 151.180],
  ["M7", 33.420, 151.180],
  ["M7", 43.660, 151.180],
  ["M7", 53.900, 151.180],
  ["M7", 64.140, 151.180],
  ["M7", 74.380, 151.180],
  ["M7", 84.620, 151.180],
  ["M7", 94.860, 151.180],
  ["M7", 105.100, 151.180],
  ["M7", 115.340, 151.180],
  ["M7", 125.580, 151.180],
  ["M7", 135.820, 151.180],
  ["M7", 146.060, 151.180],
  ["M7", 156.300, 151.180],
  ["M7", 166.540, 151.180],
  ["M7", 176.780, 151.180],
  ["M7", 187.020, 151.180],
  ["M7", 197.260, 151.180],
  ["M7", 207.500, 151.180],
  ["M7", 217.740, 151.180],
]
sources.VSS = [
  ["M7", 7.820, 18.060],
  ["M7", 18.060, 18.060],
  ["M7", 28.300, 18.060],
  ["M7", 38.540, 18.060],
  ["M7", 48.780, 18.060],
  ["M7", 59.020, 18.060],
  ["M7", 69.260, 18.060],
  ["M7", 79.500, 18.060],
  ["M7", 89.740, 18.060],
  ["M7", 99.980, 18.060],
  ["M7", 110.220, 18.060],
  ["M7", 120.460, 18.060],
  ["M7", 130.700, 18.060],
  ["M7", 140.940, 18.060],
  ["M7", 151.180, 18.060],
  ["M7", 161.420, 18.060],
  ["M7", 171.660, 18.060],
  ["M7", 181.900, 18.060],
  ["M7", 192.140, 18.060],
  ["M7", 202.380, 18.060],
  ["M7", 212.620, 18.060],
  ["M7", 222.860, 18.060],
  ["M7", 7.820, 38.540],
  ["M7", 18.060, 38.540],
  ["M7", 28.300, 38.540],
  ["M7", 38.540, 38.540],
  ["M7", 48.780, 38.540],
  ["M7", 59.020, 38.540],
  ["M7", 69.260, 38.540],
  ["M7", 79.500, 38.540],
  ["M7", 89.740, 38.540],
  ["M7", 99.980, 38.540],
  ["M7", 110.220, 38.540],
  ["M7", 120.460, 38.540],
  ["M7", 130.700, 38.540],
  ["M7", 140.940, 38.540],
  ["M7", 151.180, 38.540],
  ["M7", 161.420, 38.540],
  ["M7", 171.660, 38.540],
  ["M7", 181.900, 38.540],
  ["M7", 192.140, 38.540],
  ["M7", 202.380, 38.540],
  ["M7", 212.620, 38.540],
  ["M7", 222.860, 38.540],
  ["M7", 7.820, 59.020],
  ["M7", 18.060, 59.020],
  ["M7", 28.300, 59.020],
  ["M7", 38.540, 59.020],
  ["M7", 48.780, 59.020],
  ["M7", 59.020, 59.020],
  ["M7", 69.260, 59.020],
  ["M7", 79.500, 59.020],
  ["M7", 89.740, 59.020],
  ["M7", 99.980, 59.020],
  ["M7", 110.220, 59.020],
  ["M7", 120.460, 59.020],
  ["M7", 130.700, 59.020],
  ["M7", 140.940, 59.020],
  ["M7", 151.180, 59.020],
  ["M7", 161.420, 59.020],
  ["M7", 171.660, 59.020],
  ["M7", 181.900, 59.020],
  ["M7", 192.140, 59.020],
  ["M7", 202.380, 59.020],
  ["M7", 212.620, 59.020],
  ["M7", 222.860, 59.020],
  ["M7", 7.820, 79.500],
  ["M7", 18.060, 79.500],
  ["M7", 28.300, 79.500],
  ["M7", 38.540, 79.500],
  ["M7", 48.780, 79.500],
  ["M7", 59.020, 79.500],
  ["M7", 69.260, 79.500],
  ["M7", 79.500, 79.500],
  ["M7", 89.740, 79.500],
  ["M7", 99.980, 79.500],
  ["M7", 110.220, 79.500],
  ["M7", 120.460, 79.500],
  ["M7", 130.700, 79.500],
  ["M7", 140.940, 79.500],
  ["M7", 151.180, 79.500],
  ["M7", 161.420, 79.500],
  ["M7", 171.660, 79.500],
  ["M7", 181.900, 79.500],
  ["M7", 192.140, 79.500],
  ["M7", 202.380, 79.500],
  ["M7", 212.620, 79.500],
  ["M7", 222.860, 79.500],
  ["M7", 7.820, 99.980],
  ["M7", 18.060, 99.980],
  ["M7", 28.300, 99.980],
  ["M7", 38.540, 99.980],
  ["M7", 48.780, 99.980],
  ["M7", 59.020, 99.980],
  ["M7", 69.260, 99.980],
  ["M7", 79.500, 99.980],
  ["M7", 89.740, 99.980],
  ["M7", 99.980, 99.980],
  ["M7", 110.220, 99.980],
  ["M7", 120.460, 99.980],
  ["M7", 130.700, 99.980],
  ["M7", 140.940, 99.980],
  ["M7", 151.180, 99.980],
  ["M7", 161.420, 99.980],
  ["M7", 171.660, 99.980],
  ["M7", 181.900, 99.980],
  ["M7", 192.140, 99.980],
  ["M7", 202.380, 99.980],
  ["M7", 212.620, 99.980],
  ["M7", 222.860, 99.980],
  ["M7", 7.820, 120.460],
  ["M7", 18.060, 120.460],
  ["M7", 28.300, 120.460],
  ["M7", 38.540, 120.460],
  ["M7", 48.780, 120.460],
  ["M7", 59.020, 120.460],
  ["M7", 69.260, 120.460],
  ["M7", 79.500, 120.460],
  ["M7", 89.740, 120.460],
  ["M7", 99.980, 120.460],
  ["M7", 110.220, 120.460],
  ["M7", 120.460, 120.460],
  ["M7", 130.700, 120.460],
  ["M7", 140.940, 120.460],
  ["M7", 151.180, 120.460],
  ["M7", 161.420, 120.460],
  ["M7", 171.660, 120.460],
  ["M7", 181.900, 120.460],
  ["M7", 192.140, 120.460],
  ["M7", 202.380, 120.460],
  ["M7", 212.620, 120.460],
  ["M7", 222.860, 120.460],
  ["M7", 7.820, 140.940],
  ["M7", 18.060, 140.940],
  ["M7", 28.300, 140.940],
  ["M7", 38.540, 140.940],
  ["M7", 48.780, 140.940],
  ["M7", 59.020, 140.940],
  ["M7", 69.260, 140.940],
  ["M7", 79.500, 140.940],
  ["M7", 89.740, 140.940],
  ["M7", 99.980, 140.940],
  ["M7", 110.220, 140.940],
  ["M7", 120.460, 140.940],
  ["M7", 130.700, 140.940],
  ["M7", 140.940, 140.940],
  ["M7", 151.180, 140.940],
  ["M7", 161.420, 140.940],
  ["M7", 171.660, 140.940],
  ["M7", 181.900, 140.940],
  ["M7", 192.140, 140.940],
  ["M7", 202.380, 140.940],
  ["M7", 212.620, 140.940],
  ["M7", 222.860, 140.940],
]
