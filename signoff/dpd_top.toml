include = ["signoff/dpd_top.limits.toml", "$grade"]
design = "$design"

# Speed grade. The default is the 1.171875 GHz grade (dsp_clk 853.3 ps), at which the layout is signed
# off; its goal is in signoff/dpd_top.grade.toml. make signoff-base-grade times the same layout at
# 1.107 GHz with -D design= a copy of the design file whose clock is 0.9033 ns, -D dsp_period_ps=903.3
# and -D grade= a file that flow/grade_lane_power.py writes from the lane's own run at that grade: the
# grade's goal, and the lanes' power as the lane macro's own figure, since without a whole lane run at
# that grade the lanes would count by their Liberty views alone.
[vars]
design = "design.json"
dsp_period_ps = "853.3"
grade = "signoff/dpd_top.grade.toml"

[files]
synth = "build/dpd_top/synth.v"
def = "build/dpd_top/final.def"
gds = "build/dpd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_top.sdc"]
vars = { DSP_PERIOD_PS = "$dsp_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.sdc"]
vars = { DSP_PERIOD_PS = "$dsp_period_ps" }

# The PHY keeps sourcing dsp_clk in shift mode, so the SDC defines it there too. The period entries here
# are the longest, the 1.107 GHz grade's, so that one layout is timed at both grades; the goal below holds
# the faster one.
[[timing.clock]]
name = ["dsp_clk"]
modes = ["shift"]
period_ns = 0.9033
uncertainty_ns = [0.010, 0.030]

# The port's clock times the PHY's own checks, and dsp_clk is generated from it one to one at the PHY's
# dsp_clk pin, so it takes dsp_clk's limits in both modes.
[[timing.clock]]
name = ["phy_refclk"]
modes = ["func", "shift"]
period_ns = 0.9033
uncertainty_ns = [0.010, 0.030]

# Shift mode moves only the chains at 100 MHz; functional ports keep their budgets in a third of that period.
[[timing.port]]
name = ["scan_in*", "scan_out*", "in_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "dpd_lane"
report = "build/signoff/dpd_lane/report.json"
lef = "build/dpd_lane/dpd_lane.lef"
gds = "build/dpd_lane/final.gds"
lib = { slow = "build/dpd_lane/dpd_lane_ss.lib", typical = "build/dpd_lane/dpd_lane_tt.lib", fast = "build/dpd_lane/dpd_lane_ff.lib" }

[[macro]]
name = "dpd_txphy"
lef = "views/dpd_txphy.lef"
lib = { slow = "views/dpd_txphy_ss.lib", typical = "views/dpd_txphy_tt.lib", fast = "views/dpd_txphy_ff.lib" }
model = ["tb/dpd_phy_pkg.sv", "models/dpd_txphy_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first placement"

# AHB-LITE INPUTS THAT THE SLAVE IGNORES
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and the interface specification (AHB-Lite slave, transfers) has the slave ignore haddr[1:0]. Reads of 8 and 16 bits return the whole word"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] decides whether an address phase is taken (NONSEQ or SEQ), and IDLE and BUSY both get a zero-wait OKAY, so the difference between NONSEQ and SEQ and between IDLE and BUSY is never needed"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the interface specification (AHB-Lite slave, transfers) has the slave ignore hburst, hprot and hmastlock, and every beat of a burst is a transfer of its own with its own wait states"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_reg_engine.ack", "u_reg_engine.idle_registered"]
to = ["u_reg_engine.u_req_sync.stage1", "u_ahb_slave.u_ack_sync.stage1", "u_ahb_slave.u_idle_sync.stage1"]
gated_by = ["u_hrst_dsp_sync.stage2"]
reason = "levels of the four-phase request and acknowledge handshake, each launched from a register into a two-flop synchronizer of its own. The engine's idle report is cleared by the synchronized hresetn, which only forces it low while the slave's own reset clears the synchronizer"

[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
to = ["u_dsp_rst_sync.stage1", "u_dsp_rst_sync.stage2"]
reason = "dsp_rst_n clears its reset synchronizer asynchronously and is released two dsp_clk edges later. Its output is registered once more (top_rst_n, lane_rst_n) before any logic uses it"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hrst_sync.stage1", "u_hrst_sync.stage2", "u_hrst_dsp_sync.stage1", "u_hrst_dsp_sync.stage2", "u_ahb_slave.u_ack_sync.*", "u_ahb_slave.u_idle_sync.*", "u_reg_engine.u_bus_rst_sync.stage1"]
reason = "hresetn clears its two reset synchronizers, one for hclk and one for dsp_clk, and through the hclk one the asynchronous clears of the slave's acknowledge and idle synchronizers. Through the dsp_clk one it reaches the engine's registers only through the two-flop synchronizer u_bus_rst_sync. Each is released two edges of its own clock after hresetn rises"

[[crossing]]
scheme = "other"
from = ["top_rst_n"]
to = ["u_ahb_slave.held_valid"]
reason = "held_valid samples the output of the dsp_ready reset synchronizer, which the dsp_clk domain's registered reset clears at once, so it may resolve late at the hclk edge where that reset begins. The slave decides nothing on it. The engine reads it only at the rise of its synchronized req, two dsp_clk edges or more after the slave loaded it. A request that the engine sees rise after its own reset was raised after the clear, and until two hclk edges after the dsp_clk domain leaves reset held_valid is then 0. From then on dsp_ready is still 0 for two more edges, so a request raised later comes after the slave has seen the reset"

[[crossing]]
scheme = "reset"
from = ["top_rst_n"]
to = ["u_ahb_slave.u_dsp_ready_sync.stage1", "u_ahb_slave.u_dsp_ready_sync.stage2", "u_ahb_slave.u_dsp_ready_hold.stage1"]
reason = "the dsp_clk domain's registered reset clears the hclk reset synchronizer at once, so even a reset of one dsp_clk cycle is seen. The slave's control sees its output only through the two-flop synchronizer u_dsp_ready_hold, so dsp_ready falls two hclk edges later and rises four hclk edges after the dsp_clk logic leaves reset. held_valid also samples it, for the engine alone (the entry for held_valid)"

[[crossing]]
scheme = "reset"
from = ["u_hrst_dsp_sync.stage2"]
to = ["u_ahb_slave.u_idle_sync.stage1"]
reason = "the dsp_clk copy of hresetn forces the engine's idle report low at once, so that a slave whose reset ends before the next dsp_clk edge cannot see the idle of before hresetn. It rises only on a dsp_clk edge, one edge before idle_registered can rise, so the synchronizer sees no glitch, and a glitch at its fall is cleared by the slave's own reset from the same hresetn"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_addr", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata", "u_ahb_slave.held_valid"]
to = ["u_reg_engine.op_addr", "u_reg_engine.op_write", "u_reg_engine.op_wdata", "u_reg_engine.state"]
reason = "the slave loads the held registers only while it waits with req low and held_busy low, and so last at the hclk edge at which it raises req. held_busy is set while req is high and clears only when the slave sees the engine's acknowledge, or later the engine idle, so the registers stay unchanged from that edge until the engine has taken them, even when req ends after one hclk cycle. The engine reads them, held_valid in its decision to take the request and the others as op_addr, op_write and op_wdata, only at the rise of its synchronized req, at least two dsp_clk edges after they were loaded"

[[crossing]]
scheme = "qualified"
from = ["u_reg_engine.rsp_data", "u_reg_engine.rsp_error"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hresp", "u_ahb_slave.state"]
reason = "the engine writes rsp_data and rsp_error only before it raises ack, and writes them again only after a new request rise, which the slave makes only after it has seen ack fall. The slave reads them only while req is high and its synchronized ack is high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held at 0, so the scan multiplexers inside each lane select their functional inputs and scan_in[15:0] is never captured. In shift mode both sides run on scan_clk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.reset_hold", "u_ahb_slave.held_busy", "u_ahb_slave.held_valid", "u_ahb_slave.ready_code", "u_ahb_slave.hresp", "u_ahb_slave.req", "u_ahb_slave.rst_n_previous", "u_ahb_slave.state"]
reason = "the assertion of the hclk reset synchronizer reaches the slave's synchronous reset at once. At the edge where it falls state, ready_code, hresp, req, held_busy and rst_n_previous may split between their reset and their normal next state. The held registers do not, because their enable reads only state, req and held_busy. ready_code and hresp code the response so that a wait state and an ERROR's first cycle each differ from OKAY, the reset value, in one of them, and an ERROR's second cycle, which differs in both, is next only where the bus shows the first, and the reset then gives it too. So whatever master drives the bus, it sees at that edge the response of a normal edge or that of the first reset edge, and never an ERROR's second cycle without the first. The reset then holds for at least one more hclk edge, at which state and the response are set from the transfer at that edge, from reset_hold, and from an ERROR's first cycle on the bus, which gets its second. A request raised at that edge lasts one hclk cycle. held_valid, which samples the same reset, marks it, and the engine leaves it unanswered. If held_valid resolves high the reset came within the edge's setup time, and the engine may serve the whole transfer in flight, which the interface specification allows. Either way held_busy keeps the held registers until the engine is idle again, and a held_busy that resolves low only frees them where the engine was already seen idle. hresetn also clears reset_hold directly, so a transfer taken in reset is dropped at the first edge after hresetn falls again and no earlier state is carried through a reset. Its release is asynchronous to hclk. At an edge near it that takes a transfer, the synchronized reset is still low, so state and the response do not split, and reset_hold either records the take, and the transfer is held and served, or stays clear, and the transfer ends at the next edge with OKAY unserved, as the interface specification gives for a transfer taken with hresetn low"

# Bumps of the top's grid (Zastrugi-DPD plan, power grid): a 16 um pad every 43.2 um on each rail, fed at
# points 2 um apart along the M9 strap under it.
[power]
sources.VDD = [["M9", 27.0, 2.8], ["M9", 27.0, 4.8], ["M9", 27.0, 6.8], ["M9", 27.0, 8.8], ["M9", 27.0, 10.8], ["M9", 27.0, 12.8], ["M9", 27.0, 14.8], ["M9", 27.0, 16.8], ["M9", 27.0, 18.8], ["M9", 27.0, 46.0], ["M9", 27.0, 48.0], ["M9", 27.0, 50.0], ["M9", 27.0, 52.0], ["M9", 27.0, 54.0], ["M9", 27.0, 56.0], ["M9", 27.0, 58.0], ["M9", 27.0, 60.0], ["M9", 27.0, 62.0], ["M9", 27.0, 89.2], ["M9", 27.0, 91.2], ["M9", 27.0, 93.2], ["M9", 27.0, 95.2], ["M9", 27.0, 97.2], ["M9", 27.0, 99.2], ["M9", 27.0, 101.2], ["M9", 27.0, 103.2], ["M9", 27.0, 105.2], ["M9", 27.0, 132.4], ["M9", 27.0, 134.4], ["M9", 27.0, 136.4], ["M9", 27.0, 138.4], ["M9", 27.0, 140.4], ["M9", 27.0, 142.4], ["M9", 27.0, 144.4], ["M9", 27.0, 146.4], ["M9", 27.0, 148.4], ["M9", 27.0, 175.6], ["M9", 27.0, 177.6], ["M9", 27.0, 179.6], ["M9", 27.0, 181.6], ["M9", 27.0, 183.6], ["M9", 27.0, 185.6], ["M9", 27.0, 187.6], ["M9", 27.0, 189.6], ["M9", 27.0, 191.6], ["M9", 27.0, 218.8], ["M9", 27.0, 220.8], ["M9", 27.0, 222.8], ["M9", 27.0, 224.8], ["M9", 27.0, 226.8], ["M9", 27.0, 228.8], ["M9", 27.0, 230.8], ["M9", 27.0, 232.8], ["M9", 27.0, 234.8], ["M9", 70.2, 2.8], ["M9", 70.2, 4.8], ["M9", 70.2, 6.8], ["M9", 70.2, 8.8], ["M9", 70.2, 10.8], ["M9", 70.2, 12.8], ["M9", 70.2, 14.8], ["M9", 70.2, 16.8], ["M9", 70.2, 18.8], ["M9", 70.2, 46.0], ["M9", 70.2, 48.0], ["M9", 70.2, 50.0], ["M9", 70.2, 52.0], ["M9", 70.2, 54.0], ["M9", 70.2, 56.0], ["M9", 70.2, 58.0], ["M9", 70.2, 60.0], ["M9", 70.2, 62.0], ["M9", 70.2, 89.2], ["M9", 70.2, 91.2], ["M9", 70.2, 93.2], ["M9", 70.2, 95.2], ["M9", 70.2, 97.2], ["M9", 70.2, 99.2], ["M9", 70.2, 101.2], ["M9", 70.2, 103.2], ["M9", 70.2, 105.2], ["M9", 70.2, 132.4], ["M9", 70.2, 134.4], ["M9", 70.2, 136.4], ["M9", 70.2, 138.4], ["M9", 70.2, 140.4], ["M9", 70.2, 142.4], ["M9", 70.2, 144.4], ["M9", 70.2, 146.4], ["M9", 70.2, 148.4], ["M9", 70.2, 175.6], ["M9", 70.2, 177.6], ["M9", 70.2, 179.6], ["M9", 70.2, 181.6], ["M9", 70.2, 183.6], ["M9", 70.2, 185.6], ["M9", 70.2, 187.6], ["M9", 70.2, 189.6], ["M9", 70.2, 191.6], ["M9", 70.2, 218.8], ["M9", 70.2, 220.8], ["M9", 70.2, 222.8], ["M9", 70.2, 224.8], ["M9", 70.2, 226.8], ["M9", 70.2, 228.8], ["M9", 70.2, 230.8], ["M9", 70.2, 232.8], ["M9", 70.2, 234.8], ["M9", 113.4, 2.8], ["M9", 113.4, 4.8], ["M9", 113.4, 6.8], ["M9", 113.4, 8.8], ["M9", 113.4, 10.8], ["M9", 113.4, 12.8], ["M9", 113.4, 14.8], ["M9", 113.4, 16.8], ["M9", 113.4, 18.8], ["M9", 113.4, 46.0], ["M9", 113.4, 48.0], ["M9", 113.4, 50.0], ["M9", 113.4, 52.0], ["M9", 113.4, 54.0], ["M9", 113.4, 56.0], ["M9", 113.4, 58.0], ["M9", 113.4, 60.0], ["M9", 113.4, 62.0], ["M9", 113.4, 89.2], ["M9", 113.4, 91.2], ["M9", 113.4, 93.2], ["M9", 113.4, 95.2], ["M9", 113.4, 97.2], ["M9", 113.4, 99.2], ["M9", 113.4, 101.2], ["M9", 113.4, 103.2], ["M9", 113.4, 105.2], ["M9", 113.4, 132.4], ["M9", 113.4, 134.4], ["M9", 113.4, 136.4], ["M9", 113.4, 138.4], ["M9", 113.4, 140.4], ["M9", 113.4, 142.4], ["M9", 113.4, 144.4], ["M9", 113.4, 146.4], ["M9", 113.4, 148.4], ["M9", 113.4, 175.6], ["M9", 113.4, 177.6], ["M9", 113.4, 179.6], ["M9", 113.4, 181.6], ["M9", 113.4, 183.6], ["M9", 113.4, 185.6], ["M9", 113.4, 187.6], ["M9", 113.4, 189.6], ["M9", 113.4, 191.6], ["M9", 113.4, 218.8], ["M9", 113.4, 220.8], ["M9", 113.4, 222.8], ["M9", 113.4, 224.8], ["M9", 113.4, 226.8], ["M9", 113.4, 228.8], ["M9", 113.4, 230.8], ["M9", 113.4, 232.8], ["M9", 113.4, 234.8], ["M9", 156.6, 2.8], ["M9", 156.6, 4.8], ["M9", 156.6, 6.8], ["M9", 156.6, 8.8], ["M9", 156.6, 10.8], ["M9", 156.6, 12.8], ["M9", 156.6, 14.8], ["M9", 156.6, 16.8], ["M9", 156.6, 18.8], ["M9", 156.6, 46.0], ["M9", 156.6, 48.0], ["M9", 156.6, 50.0], ["M9", 156.6, 52.0], ["M9", 156.6, 54.0], ["M9", 156.6, 56.0], ["M9", 156.6, 58.0], ["M9", 156.6, 60.0], ["M9", 156.6, 62.0], ["M9", 156.6, 89.2], ["M9", 156.6, 91.2], ["M9", 156.6, 93.2], ["M9", 156.6, 95.2], ["M9", 156.6, 97.2], ["M9", 156.6, 99.2], ["M9", 156.6, 101.2], ["M9", 156.6, 103.2], ["M9", 156.6, 105.2], ["M9", 156.6, 132.4], ["M9", 156.6, 134.4], ["M9", 156.6, 136.4], ["M9", 156.6, 138.4], ["M9", 156.6, 140.4], ["M9", 156.6, 142.4], ["M9", 156.6, 144.4], ["M9", 156.6, 146.4], ["M9", 156.6, 148.4], ["M9", 156.6, 175.6], ["M9", 156.6, 177.6], ["M9", 156.6, 179.6], ["M9", 156.6, 181.6], ["M9", 156.6, 183.6], ["M9", 156.6, 185.6], ["M9", 156.6, 187.6], ["M9", 156.6, 189.6], ["M9", 156.6, 191.6], ["M9", 156.6, 218.8], ["M9", 156.6, 220.8], ["M9", 156.6, 222.8], ["M9", 156.6, 224.8], ["M9", 156.6, 226.8], ["M9", 156.6, 228.8], ["M9", 156.6, 230.8], ["M9", 156.6, 232.8], ["M9", 156.6, 234.8], ["M9", 199.8, 2.8], ["M9", 199.8, 4.8], ["M9", 199.8, 6.8], ["M9", 199.8, 8.8], ["M9", 199.8, 10.8], ["M9", 199.8, 12.8], ["M9", 199.8, 14.8], ["M9", 199.8, 16.8], ["M9", 199.8, 18.8], ["M9", 199.8, 46.0], ["M9", 199.8, 48.0], ["M9", 199.8, 50.0], ["M9", 199.8, 52.0], ["M9", 199.8, 54.0], ["M9", 199.8, 56.0], ["M9", 199.8, 58.0], ["M9", 199.8, 60.0], ["M9", 199.8, 62.0], ["M9", 199.8, 89.2], ["M9", 199.8, 91.2], ["M9", 199.8, 93.2], ["M9", 199.8, 95.2], ["M9", 199.8, 97.2], ["M9", 199.8, 99.2], ["M9", 199.8, 101.2], ["M9", 199.8, 103.2], ["M9", 199.8, 105.2], ["M9", 199.8, 132.4], ["M9", 199.8, 134.4], ["M9", 199.8, 136.4], ["M9", 199.8, 138.4], ["M9", 199.8, 140.4], ["M9", 199.8, 142.4], ["M9", 199.8, 144.4], ["M9", 199.8, 146.4], ["M9", 199.8, 148.4], ["M9", 199.8, 175.6], ["M9", 199.8, 177.6], ["M9", 199.8, 179.6], ["M9", 199.8, 181.6], ["M9", 199.8, 183.6], ["M9", 199.8, 185.6], ["M9", 199.8, 187.6], ["M9", 199.8, 189.6], ["M9", 199.8, 191.6], ["M9", 199.8, 218.8], ["M9", 199.8, 220.8], ["M9", 199.8, 222.8], ["M9", 199.8, 224.8], ["M9", 199.8, 226.8], ["M9", 199.8, 228.8], ["M9", 199.8, 230.8], ["M9", 199.8, 232.8], ["M9", 199.8, 234.8], ["M9", 243.0, 2.8], ["M9", 243.0, 4.8], ["M9", 243.0, 6.8], ["M9", 243.0, 8.8], ["M9", 243.0, 10.8], ["M9", 243.0, 12.8], ["M9", 243.0, 14.8], ["M9", 243.0, 16.8], ["M9", 243.0, 18.8], ["M9", 243.0, 46.0], ["M9", 243.0, 48.0], ["M9", 243.0, 50.0], ["M9", 243.0, 52.0], ["M9", 243.0, 54.0], ["M9", 243.0, 56.0], ["M9", 243.0, 58.0], ["M9", 243.0, 60.0], ["M9", 243.0, 62.0], ["M9", 243.0, 89.2], ["M9", 243.0, 91.2], ["M9", 243.0, 93.2], ["M9", 243.0, 95.2], ["M9", 243.0, 97.2], ["M9", 243.0, 99.2], ["M9", 243.0, 101.2], ["M9", 243.0, 103.2], ["M9", 243.0, 105.2], ["M9", 243.0, 132.4], ["M9", 243.0, 134.4], ["M9", 243.0, 136.4], ["M9", 243.0, 138.4], ["M9", 243.0, 140.4], ["M9", 243.0, 142.4], ["M9", 243.0, 144.4], ["M9", 243.0, 146.4], ["M9", 243.0, 148.4], ["M9", 243.0, 175.6], ["M9", 243.0, 177.6], ["M9", 243.0, 179.6], ["M9", 243.0, 181.6], ["M9", 243.0, 183.6], ["M9", 243.0, 185.6], ["M9", 243.0, 187.6], ["M9", 243.0, 189.6], ["M9", 243.0, 191.6], ["M9", 243.0, 218.8], ["M9", 243.0, 220.8], ["M9", 243.0, 222.8], ["M9", 243.0, 224.8], ["M9", 243.0, 226.8], ["M9", 243.0, 228.8], ["M9", 243.0, 230.8], ["M9", 243.0, 232.8], ["M9", 243.0, 234.8], ["M9", 286.2, 2.8], ["M9", 286.2, 4.8], ["M9", 286.2, 6.8], ["M9", 286.2, 8.8], ["M9", 286.2, 10.8], ["M9", 286.2, 12.8], ["M9", 286.2, 14.8], ["M9", 286.2, 16.8], ["M9", 286.2, 18.8], ["M9", 286.2, 46.0], ["M9", 286.2, 48.0], ["M9", 286.2, 50.0], ["M9", 286.2, 52.0], ["M9", 286.2, 54.0], ["M9", 286.2, 56.0], ["M9", 286.2, 58.0], ["M9", 286.2, 60.0], ["M9", 286.2, 62.0], ["M9", 286.2, 89.2], ["M9", 286.2, 91.2], ["M9", 286.2, 93.2], ["M9", 286.2, 95.2], ["M9", 286.2, 97.2], ["M9", 286.2, 99.2], ["M9", 286.2, 101.2], ["M9", 286.2, 103.2], ["M9", 286.2, 105.2], ["M9", 286.2, 132.4], ["M9", 286.2, 134.4], ["M9", 286.2, 136.4], ["M9", 286.2, 138.4], ["M9", 286.2, 140.4], ["M9", 286.2, 142.4], ["M9", 286.2, 144.4], ["M9", 286.2, 146.4], ["M9", 286.2, 148.4], ["M9", 286.2, 175.6], ["M9", 286.2, 177.6], ["M9", 286.2, 179.6], ["M9", 286.2, 181.6], ["M9", 286.2, 183.6], ["M9", 286.2, 185.6], ["M9", 286.2, 187.6], ["M9", 286.2, 189.6], ["M9", 286.2, 191.6], ["M9", 286.2, 218.8], ["M9", 286.2, 220.8], ["M9", 286.2, 222.8], ["M9", 286.2, 224.8], ["M9", 286.2, 226.8], ["M9", 286.2, 228.8], ["M9", 286.2, 230.8], ["M9", 286.2, 232.8], ["M9", 286.2, 234.8], ["M9", 329.4, 2.8], ["M9", 329.4, 4.8], ["M9", 329.4, 6.8], ["M9", 329.4, 8.8], ["M9", 329.4, 10.8], ["M9", 329.4, 12.8], ["M9", 329.4, 14.8], ["M9", 329.4, 16.8], ["M9", 329.4, 18.8], ["M9", 329.4, 46.0], ["M9", 329.4, 48.0], ["M9", 329.4, 50.0], ["M9", 329.4, 52.0], ["M9", 329.4, 54.0], ["M9", 329.4, 56.0], ["M9", 329.4, 58.0], ["M9", 329.4, 60.0], ["M9", 329.4, 62.0], ["M9", 329.4, 89.2], ["M9", 329.4, 91.2], ["M9", 329.4, 93.2], ["M9", 329.4, 95.2], ["M9", 329.4, 97.2], ["M9", 329.4, 99.2], ["M9", 329.4, 101.2], ["M9", 329.4, 103.2], ["M9", 329.4, 105.2], ["M9", 329.4, 132.4], ["M9", 329.4, 134.4], ["M9", 329.4, 136.4], ["M9", 329.4, 138.4], ["M9", 329.4, 140.4], ["M9", 329.4, 142.4], ["M9", 329.4, 144.4], ["M9", 329.4, 146.4], ["M9", 329.4, 148.4], ["M9", 329.4, 175.6], ["M9", 329.4, 177.6], ["M9", 329.4, 179.6], ["M9", 329.4, 181.6], ["M9", 329.4, 183.6], ["M9", 329.4, 185.6], ["M9", 329.4, 187.6], ["M9", 329.4, 189.6], ["M9", 329.4, 191.6], ["M9", 329.4, 218.8], ["M9", 329.4, 220.8], ["M9", 329.4, 222.8], ["M9", 329.4, 224.8], ["M9", 329.4, 226.8], ["M9", 329.4, 228.8], ["M9", 329.4, 230.8], ["M9", 329.4, 232.8], ["M9", 329.4, 234.8], ["M9", 372.6, 2.8], ["M9", 372.6, 4.8], ["M9", 372.6, 6.8], ["M9", 372.6, 8.8], ["M9", 372.6, 10.8], ["M9", 372.6, 12.8], ["M9", 372.6, 14.8], ["M9", 372.6, 16.8], ["M9", 372.6, 18.8], ["M9", 372.6, 46.0], ["M9", 372.6, 48.0], ["M9", 372.6, 50.0], ["M9", 372.6, 52.0], ["M9", 372.6, 54.0], ["M9", 372.6, 56.0], ["M9", 372.6, 58.0], ["M9", 372.6, 60.0], ["M9", 372.6, 62.0], ["M9", 372.6, 89.2], ["M9", 372.6, 91.2], ["M9", 372.6, 93.2], ["M9", 372.6, 95.2], ["M9", 372.6, 97.2], ["M9", 372.6, 99.2], ["M9", 372.6, 101.2], ["M9", 372.6, 103.2], ["M9", 372.6, 105.2], ["M9", 372.6, 132.4], ["M9", 372.6, 134.4], ["M9", 372.6, 136.4], ["M9", 372.6, 138.4], ["M9", 372.6, 140.4], ["M9", 372.6, 142.4], ["M9", 372.6, 144.4], ["M9", 372.6, 146.4], ["M9", 372.6, 148.4], ["M9", 372.6, 175.6], ["M9", 372.6, 177.6], ["M9", 372.6, 179.6], ["M9", 372.6, 181.6], ["M9", 372.6, 183.6], ["M9", 372.6, 185.6], ["M9", 372.6, 187.6], ["M9", 372.6, 189.6], ["M9", 372.6, 191.6], ["M9", 372.6, 218.8], ["M9", 372.6, 220.8], ["M9", 372.6, 222.8], ["M9", 372.6, 224.8], ["M9", 372.6, 226.8], ["M9", 372.6, 228.8], ["M9", 372.6, 230.8], ["M9", 372.6, 232.8], ["M9", 372.6, 234.8], ["M9", 415.8, 2.8], ["M9", 415.8, 4.8], ["M9", 415.8, 6.8], ["M9", 415.8, 8.8], ["M9", 415.8, 10.8], ["M9", 415.8, 12.8], ["M9", 415.8, 14.8], ["M9", 415.8, 16.8], ["M9", 415.8, 18.8], ["M9", 415.8, 46.0], ["M9", 415.8, 48.0], ["M9", 415.8, 50.0], ["M9", 415.8, 52.0], ["M9", 415.8, 54.0], ["M9", 415.8, 56.0], ["M9", 415.8, 58.0], ["M9", 415.8, 60.0], ["M9", 415.8, 62.0], ["M9", 415.8, 89.2], ["M9", 415.8, 91.2], ["M9", 415.8, 93.2], ["M9", 415.8, 95.2], ["M9", 415.8, 97.2], ["M9", 415.8, 99.2], ["M9", 415.8, 101.2], ["M9", 415.8, 103.2], ["M9", 415.8, 105.2], ["M9", 415.8, 132.4], ["M9", 415.8, 134.4], ["M9", 415.8, 136.4], ["M9", 415.8, 138.4], ["M9", 415.8, 140.4], ["M9", 415.8, 142.4], ["M9", 415.8, 144.4], ["M9", 415.8, 146.4], ["M9", 415.8, 148.4], ["M9", 415.8, 175.6], ["M9", 415.8, 177.6], ["M9", 415.8, 179.6], ["M9", 415.8, 181.6], ["M9", 415.8, 183.6], ["M9", 415.8, 185.6], ["M9", 415.8, 187.6], ["M9", 415.8, 189.6], ["M9", 415.8, 191.6], ["M9", 415.8, 218.8], ["M9", 415.8, 220.8], ["M9", 415.8, 222.8], ["M9", 415.8, 224.8], ["M9", 415.8, 226.8], ["M9", 415.8, 228.8], ["M9", 415.8, 230.8], ["M9", 415.8, 232.8], ["M9", 415.8, 234.8]]
sources.VSS = [["M9", 16.2, 24.4], ["M9", 16.2, 26.4], ["M9", 16.2, 28.4], ["M9", 16.2, 30.4], ["M9", 16.2, 32.4], ["M9", 16.2, 34.4], ["M9", 16.2, 36.4], ["M9", 16.2, 38.4], ["M9", 16.2, 40.4], ["M9", 16.2, 67.6], ["M9", 16.2, 69.6], ["M9", 16.2, 71.6], ["M9", 16.2, 73.6], ["M9", 16.2, 75.6], ["M9", 16.2, 77.6], ["M9", 16.2, 79.6], ["M9", 16.2, 81.6], ["M9", 16.2, 83.6], ["M9", 16.2, 110.8], ["M9", 16.2, 112.8], ["M9", 16.2, 114.8], ["M9", 16.2, 116.8], ["M9", 16.2, 118.8], ["M9", 16.2, 120.8], ["M9", 16.2, 122.8], ["M9", 16.2, 124.8], ["M9", 16.2, 126.8], ["M9", 16.2, 154.0], ["M9", 16.2, 156.0], ["M9", 16.2, 158.0], ["M9", 16.2, 160.0], ["M9", 16.2, 162.0], ["M9", 16.2, 164.0], ["M9", 16.2, 166.0], ["M9", 16.2, 168.0], ["M9", 16.2, 170.0], ["M9", 16.2, 197.2], ["M9", 16.2, 199.2], ["M9", 16.2, 201.2], ["M9", 16.2, 203.2], ["M9", 16.2, 205.2], ["M9", 16.2, 207.2], ["M9", 16.2, 209.2], ["M9", 16.2, 211.2], ["M9", 16.2, 213.2], ["M9", 16.2, 240.4], ["M9", 16.2, 242.4], ["M9", 16.2, 244.4], ["M9", 16.2, 246.4], ["M9", 16.2, 248.4], ["M9", 16.2, 250.4], ["M9", 16.2, 252.4], ["M9", 16.2, 254.4], ["M9", 16.2, 256.4], ["M9", 59.4, 24.4], ["M9", 59.4, 26.4], ["M9", 59.4, 28.4], ["M9", 59.4, 30.4], ["M9", 59.4, 32.4], ["M9", 59.4, 34.4], ["M9", 59.4, 36.4], ["M9", 59.4, 38.4], ["M9", 59.4, 40.4], ["M9", 59.4, 67.6], ["M9", 59.4, 69.6], ["M9", 59.4, 71.6], ["M9", 59.4, 73.6], ["M9", 59.4, 75.6], ["M9", 59.4, 77.6], ["M9", 59.4, 79.6], ["M9", 59.4, 81.6], ["M9", 59.4, 83.6], ["M9", 59.4, 110.8], ["M9", 59.4, 112.8], ["M9", 59.4, 114.8], ["M9", 59.4, 116.8], ["M9", 59.4, 118.8], ["M9", 59.4, 120.8], ["M9", 59.4, 122.8], ["M9", 59.4, 124.8], ["M9", 59.4, 126.8], ["M9", 59.4, 154.0], ["M9", 59.4, 156.0], ["M9", 59.4, 158.0], ["M9", 59.4, 160.0], ["M9", 59.4, 162.0], ["M9", 59.4, 164.0], ["M9", 59.4, 166.0], ["M9", 59.4, 168.0], ["M9", 59.4, 170.0], ["M9", 59.4, 197.2], ["M9", 59.4, 199.2], ["M9", 59.4, 201.2], ["M9", 59.4, 203.2], ["M9", 59.4, 205.2], ["M9", 59.4, 207.2], ["M9", 59.4, 209.2], ["M9", 59.4, 211.2], ["M9", 59.4, 213.2], ["M9", 59.4, 240.4], ["M9", 59.4, 242.4], ["M9", 59.4, 244.4], ["M9", 59.4, 246.4], ["M9", 59.4, 248.4], ["M9", 59.4, 250.4], ["M9", 59.4, 252.4], ["M9", 59.4, 254.4], ["M9", 59.4, 256.4], ["M9", 102.6, 24.4], ["M9", 102.6, 26.4], ["M9", 102.6, 28.4], ["M9", 102.6, 30.4], ["M9", 102.6, 32.4], ["M9", 102.6, 34.4], ["M9", 102.6, 36.4], ["M9", 102.6, 38.4], ["M9", 102.6, 40.4], ["M9", 102.6, 67.6], ["M9", 102.6, 69.6], ["M9", 102.6, 71.6], ["M9", 102.6, 73.6], ["M9", 102.6, 75.6], ["M9", 102.6, 77.6], ["M9", 102.6, 79.6], ["M9", 102.6, 81.6], ["M9", 102.6, 83.6], ["M9", 102.6, 110.8], ["M9", 102.6, 112.8], ["M9", 102.6, 114.8], ["M9", 102.6, 116.8], ["M9", 102.6, 118.8], ["M9", 102.6, 120.8], ["M9", 102.6, 122.8], ["M9", 102.6, 124.8], ["M9", 102.6, 126.8], ["M9", 102.6, 154.0], ["M9", 102.6, 156.0], ["M9", 102.6, 158.0], ["M9", 102.6, 160.0], ["M9", 102.6, 162.0], ["M9", 102.6, 164.0], ["M9", 102.6, 166.0], ["M9", 102.6, 168.0], ["M9", 102.6, 170.0], ["M9", 102.6, 197.2], ["M9", 102.6, 199.2], ["M9", 102.6, 201.2], ["M9", 102.6, 203.2], ["M9", 102.6, 205.2], ["M9", 102.6, 207.2], ["M9", 102.6, 209.2], ["M9", 102.6, 211.2], ["M9", 102.6, 213.2], ["M9", 102.6, 240.4], ["M9", 102.6, 242.4], ["M9", 102.6, 244.4], ["M9", 102.6, 246.4], ["M9", 102.6, 248.4], ["M9", 102.6, 250.4], ["M9", 102.6, 252.4], ["M9", 102.6, 254.4], ["M9", 102.6, 256.4], ["M9", 145.8, 24.4], ["M9", 145.8, 26.4], ["M9", 145.8, 28.4], ["M9", 145.8, 30.4], ["M9", 145.8, 32.4], ["M9", 145.8, 34.4], ["M9", 145.8, 36.4], ["M9", 145.8, 38.4], ["M9", 145.8, 40.4], ["M9", 145.8, 67.6], ["M9", 145.8, 69.6], ["M9", 145.8, 71.6], ["M9", 145.8, 73.6], ["M9", 145.8, 75.6], ["M9", 145.8, 77.6], ["M9", 145.8, 79.6], ["M9", 145.8, 81.6], ["M9", 145.8, 83.6], ["M9", 145.8, 110.8], ["M9", 145.8, 112.8], ["M9", 145.8, 114.8], ["M9", 145.8, 116.8], ["M9", 145.8, 118.8], ["M9", 145.8, 120.8], ["M9", 145.8, 122.8], ["M9", 145.8, 124.8], ["M9", 145.8, 126.8], ["M9", 145.8, 154.0], ["M9", 145.8, 156.0], ["M9", 145.8, 158.0], ["M9", 145.8, 160.0], ["M9", 145.8, 162.0], ["M9", 145.8, 164.0], ["M9", 145.8, 166.0], ["M9", 145.8, 168.0], ["M9", 145.8, 170.0], ["M9", 145.8, 197.2], ["M9", 145.8, 199.2], ["M9", 145.8, 201.2], ["M9", 145.8, 203.2], ["M9", 145.8, 205.2], ["M9", 145.8, 207.2], ["M9", 145.8, 209.2], ["M9", 145.8, 211.2], ["M9", 145.8, 213.2], ["M9", 145.8, 240.4], ["M9", 145.8, 242.4], ["M9", 145.8, 244.4], ["M9", 145.8, 246.4], ["M9", 145.8, 248.4], ["M9", 145.8, 250.4], ["M9", 145.8, 252.4], ["M9", 145.8, 254.4], ["M9", 145.8, 256.4], ["M9", 189.0, 24.4], ["M9", 189.0, 26.4], ["M9", 189.0, 28.4], ["M9", 189.0, 30.4], ["M9", 189.0, 32.4], ["M9", 189.0, 34.4], ["M9", 189.0, 36.4], ["M9", 189.0, 38.4], ["M9", 189.0, 40.4], ["M9", 189.0, 67.6], ["M9", 189.0, 69.6], ["M9", 189.0, 71.6], ["M9", 189.0, 73.6], ["M9", 189.0, 75.6], ["M9", 189.0, 77.6], ["M9", 189.0, 79.6], ["M9", 189.0, 81.6], ["M9", 189.0, 83.6], ["M9", 189.0, 110.8], ["M9", 189.0, 112.8], ["M9", 189.0, 114.8], ["M9", 189.0, 116.8], ["M9", 189.0, 118.8], ["M9", 189.0, 120.8], ["M9", 189.0, 122.8], ["M9", 189.0, 124.8], ["M9", 189.0, 126.8], ["M9", 189.0, 154.0], ["M9", 189.0, 156.0], ["M9", 189.0, 158.0], ["M9", 189.0, 160.0], ["M9", 189.0, 162.0], ["M9", 189.0, 164.0], ["M9", 189.0, 166.0], ["M9", 189.0, 168.0], ["M9", 189.0, 170.0], ["M9", 189.0, 197.2], ["M9", 189.0, 199.2], ["M9", 189.0, 201.2], ["M9", 189.0, 203.2], ["M9", 189.0, 205.2], ["M9", 189.0, 207.2], ["M9", 189.0, 209.2], ["M9", 189.0, 211.2], ["M9", 189.0, 213.2], ["M9", 189.0, 240.4], ["M9", 189.0, 242.4], ["M9", 189.0, 244.4], ["M9", 189.0, 246.4], ["M9", 189.0, 248.4], ["M9", 189.0, 250.4], ["M9", 189.0, 252.4], ["M9", 189.0, 254.4], ["M9", 189.0, 256.4], ["M9", 232.2, 24.4], ["M9", 232.2, 26.4], ["M9", 232.2, 28.4], ["M9", 232.2, 30.4], ["M9", 232.2, 32.4], ["M9", 232.2, 34.4], ["M9", 232.2, 36.4], ["M9", 232.2, 38.4], ["M9", 232.2, 40.4], ["M9", 232.2, 67.6], ["M9", 232.2, 69.6], ["M9", 232.2, 71.6], ["M9", 232.2, 73.6], ["M9", 232.2, 75.6], ["M9", 232.2, 77.6], ["M9", 232.2, 79.6], ["M9", 232.2, 81.6], ["M9", 232.2, 83.6], ["M9", 232.2, 110.8], ["M9", 232.2, 112.8], ["M9", 232.2, 114.8], ["M9", 232.2, 116.8], ["M9", 232.2, 118.8], ["M9", 232.2, 120.8], ["M9", 232.2, 122.8], ["M9", 232.2, 124.8], ["M9", 232.2, 126.8], ["M9", 232.2, 154.0], ["M9", 232.2, 156.0], ["M9", 232.2, 158.0], ["M9", 232.2, 160.0], ["M9", 232.2, 162.0], ["M9", 232.2, 164.0], ["M9", 232.2, 166.0], ["M9", 232.2, 168.0], ["M9", 232.2, 170.0], ["M9", 232.2, 197.2], ["M9", 232.2, 199.2], ["M9", 232.2, 201.2], ["M9", 232.2, 203.2], ["M9", 232.2, 205.2], ["M9", 232.2, 207.2], ["M9", 232.2, 209.2], ["M9", 232.2, 211.2], ["M9", 232.2, 213.2], ["M9", 232.2, 240.4], ["M9", 232.2, 242.4], ["M9", 232.2, 244.4], ["M9", 232.2, 246.4], ["M9", 232.2, 248.4], ["M9", 232.2, 250.4], ["M9", 232.2, 252.4], ["M9", 232.2, 254.4], ["M9", 232.2, 256.4], ["M9", 275.4, 24.4], ["M9", 275.4, 26.4], ["M9", 275.4, 28.4], ["M9", 275.4, 30.4], ["M9", 275.4, 32.4], ["M9", 275.4, 34.4], ["M9", 275.4, 36.4], ["M9", 275.4, 38.4], ["M9", 275.4, 40.4], ["M9", 275.4, 67.6], ["M9", 275.4, 69.6], ["M9", 275.4, 71.6], ["M9", 275.4, 73.6], ["M9", 275.4, 75.6], ["M9", 275.4, 77.6], ["M9", 275.4, 79.6], ["M9", 275.4, 81.6], ["M9", 275.4, 83.6], ["M9", 275.4, 110.8], ["M9", 275.4, 112.8], ["M9", 275.4, 114.8], ["M9", 275.4, 116.8], ["M9", 275.4, 118.8], ["M9", 275.4, 120.8], ["M9", 275.4, 122.8], ["M9", 275.4, 124.8], ["M9", 275.4, 126.8], ["M9", 275.4, 154.0], ["M9", 275.4, 156.0], ["M9", 275.4, 158.0], ["M9", 275.4, 160.0], ["M9", 275.4, 162.0], ["M9", 275.4, 164.0], ["M9", 275.4, 166.0], ["M9", 275.4, 168.0], ["M9", 275.4, 170.0], ["M9", 275.4, 197.2], ["M9", 275.4, 199.2], ["M9", 275.4, 201.2], ["M9", 275.4, 203.2], ["M9", 275.4, 205.2], ["M9", 275.4, 207.2], ["M9", 275.4, 209.2], ["M9", 275.4, 211.2], ["M9", 275.4, 213.2], ["M9", 275.4, 240.4], ["M9", 275.4, 242.4], ["M9", 275.4, 244.4], ["M9", 275.4, 246.4], ["M9", 275.4, 248.4], ["M9", 275.4, 250.4], ["M9", 275.4, 252.4], ["M9", 275.4, 254.4], ["M9", 275.4, 256.4], ["M9", 318.6, 24.4], ["M9", 318.6, 26.4], ["M9", 318.6, 28.4], ["M9", 318.6, 30.4], ["M9", 318.6, 32.4], ["M9", 318.6, 34.4], ["M9", 318.6, 36.4], ["M9", 318.6, 38.4], ["M9", 318.6, 40.4], ["M9", 318.6, 67.6], ["M9", 318.6, 69.6], ["M9", 318.6, 71.6], ["M9", 318.6, 73.6], ["M9", 318.6, 75.6], ["M9", 318.6, 77.6], ["M9", 318.6, 79.6], ["M9", 318.6, 81.6], ["M9", 318.6, 83.6], ["M9", 318.6, 110.8], ["M9", 318.6, 112.8], ["M9", 318.6, 114.8], ["M9", 318.6, 116.8], ["M9", 318.6, 118.8], ["M9", 318.6, 120.8], ["M9", 318.6, 122.8], ["M9", 318.6, 124.8], ["M9", 318.6, 126.8], ["M9", 318.6, 154.0], ["M9", 318.6, 156.0], ["M9", 318.6, 158.0], ["M9", 318.6, 160.0], ["M9", 318.6, 162.0], ["M9", 318.6, 164.0], ["M9", 318.6, 166.0], ["M9", 318.6, 168.0], ["M9", 318.6, 170.0], ["M9", 318.6, 197.2], ["M9", 318.6, 199.2], ["M9", 318.6, 201.2], ["M9", 318.6, 203.2], ["M9", 318.6, 205.2], ["M9", 318.6, 207.2], ["M9", 318.6, 209.2], ["M9", 318.6, 211.2], ["M9", 318.6, 213.2], ["M9", 318.6, 240.4], ["M9", 318.6, 242.4], ["M9", 318.6, 244.4], ["M9", 318.6, 246.4], ["M9", 318.6, 248.4], ["M9", 318.6, 250.4], ["M9", 318.6, 252.4], ["M9", 318.6, 254.4], ["M9", 318.6, 256.4], ["M9", 361.8, 24.4], ["M9", 361.8, 26.4], ["M9", 361.8, 28.4], ["M9", 361.8, 30.4], ["M9", 361.8, 32.4], ["M9", 361.8, 34.4], ["M9", 361.8, 36.4], ["M9", 361.8, 38.4], ["M9", 361.8, 40.4], ["M9", 361.8, 67.6], ["M9", 361.8, 69.6], ["M9", 361.8, 71.6], ["M9", 361.8, 73.6], ["M9", 361.8, 75.6], ["M9", 361.8, 77.6], ["M9", 361.8, 79.6], ["M9", 361.8, 81.6], ["M9", 361.8, 83.6], ["M9", 361.8, 110.8], ["M9", 361.8, 112.8], ["M9", 361.8, 114.8], ["M9", 361.8, 116.8], ["M9", 361.8, 118.8], ["M9", 361.8, 120.8], ["M9", 361.8, 122.8], ["M9", 361.8, 124.8], ["M9", 361.8, 126.8], ["M9", 361.8, 154.0], ["M9", 361.8, 156.0], ["M9", 361.8, 158.0], ["M9", 361.8, 160.0], ["M9", 361.8, 162.0], ["M9", 361.8, 164.0], ["M9", 361.8, 166.0], ["M9", 361.8, 168.0], ["M9", 361.8, 170.0], ["M9", 361.8, 197.2], ["M9", 361.8, 199.2], ["M9", 361.8, 201.2], ["M9", 361.8, 203.2], ["M9", 361.8, 205.2], ["M9", 361.8, 207.2], ["M9", 361.8, 209.2], ["M9", 361.8, 211.2], ["M9", 361.8, 213.2], ["M9", 361.8, 240.4], ["M9", 361.8, 242.4], ["M9", 361.8, 244.4], ["M9", 361.8, 246.4], ["M9", 361.8, 248.4], ["M9", 361.8, 250.4], ["M9", 361.8, 252.4], ["M9", 361.8, 254.4], ["M9", 361.8, 256.4], ["M9", 405.0, 24.4], ["M9", 405.0, 26.4], ["M9", 405.0, 28.4], ["M9", 405.0, 30.4], ["M9", 405.0, 32.4], ["M9", 405.0, 34.4], ["M9", 405.0, 36.4], ["M9", 405.0, 38.4], ["M9", 405.0, 40.4], ["M9", 405.0, 67.6], ["M9", 405.0, 69.6], ["M9", 405.0, 71.6], ["M9", 405.0, 73.6], ["M9", 405.0, 75.6], ["M9", 405.0, 77.6], ["M9", 405.0, 79.6], ["M9", 405.0, 81.6], ["M9", 405.0, 83.6], ["M9", 405.0, 110.8], ["M9", 405.0, 112.8], ["M9", 405.0, 114.8], ["M9", 405.0, 116.8], ["M9", 405.0, 118.8], ["M9", 405.0, 120.8], ["M9", 405.0, 122.8], ["M9", 405.0, 124.8], ["M9", 405.0, 126.8], ["M9", 405.0, 154.0], ["M9", 405.0, 156.0], ["M9", 405.0, 158.0], ["M9", 405.0, 160.0], ["M9", 405.0, 162.0], ["M9", 405.0, 164.0], ["M9", 405.0, 166.0], ["M9", 405.0, 168.0], ["M9", 405.0, 170.0], ["M9", 405.0, 197.2], ["M9", 405.0, 199.2], ["M9", 405.0, 201.2], ["M9", 405.0, 203.2], ["M9", 405.0, 205.2], ["M9", 405.0, 207.2], ["M9", 405.0, 209.2], ["M9", 405.0, 211.2], ["M9", 405.0, 213.2], ["M9", 405.0, 240.4], ["M9", 405.0, 242.4], ["M9", 405.0, 244.4], ["M9", 405.0, 246.4], ["M9", 405.0, 248.4], ["M9", 405.0, 250.4], ["M9", 405.0, 252.4], ["M9", 405.0, 254.4], ["M9", 405.0, 256.4]]
