# Jungfrau-CE sign-off configuration
include = ["signoff/jungfrau_ce.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The checked database, by stage; -D stage=3_place judges the placed design
[vars]
stage = "6_final"

[files]
synth = "build/jungfrau_ce/results/1_2_yosys.v"
odb = "build/jungfrau_ce/results/$stage.odb"
gds = "build/jungfrau_ce/results/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# scan is added after synthesis and held off in the functional comparison
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; scan_en and scan_mode are 0 in func"

# both resets come from outside pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by reset_sync"

# raw resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode routes rst_n and apb_rst_n around reset_sync to every synchronous reset, so that the tester drives the resets directly. The tester holds both inactive while it shifts, and with scan_en high each scan flip-flop takes its scan input and not its reset."

# configuration handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.config_request", "u_config_crossing.config_ack"]
reason = "config_request and config_ack are the levels of a four-phase handshake. Each is held until the other side's answer has passed its own two-flop sync_2ff, so no edge is missed."

# status handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.status_request", "u_config_crossing.status_ack"]
reason = "status_request and status_ack are the levels of a four-phase handshake. Each is held until the other side's answer has passed its own two-flop sync_2ff, so no edge is missed."

# configured flag
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.core_cfg_valid"]
reason = "core_cfg_valid rises when the core takes its first configuration and falls only with the core reset. The level reaches APB through the two-flop u_configured_sync as core_configured."

# configuration word
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.config_hold"]
to = ["u_config_crossing.core_cfg_dmrs_mask", "u_config_crossing.core_cfg_pscch_len"]
reason = "config_hold is loaded only while the handshake is idle and stays unchanged while config_request is high. The core takes it when u_config_request_sync shows the request and config_ack is still low, two core cycles after the request is first sampled, and the constraints bound the word's path to one core period."

# status snapshot
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.event_snapshot"]
to = ["u_config_crossing.status_event"]
reason = "event_snapshot is loaded only while the handshake is idle on both sides (status_request low and status_ack seen low) and stays unchanged while status_request is high. A core reset that cuts a transfer lasts at least 6 apb_clk cycles (the specification's minimum for rst_n), so the APB side has answered the cut request and dropped status_ack, and the core has seen it low, before the core can load another snapshot. APB takes it when u_status_request_sync shows the request and status_ack is still low, two APB cycles after the request is first sampled, and the constraints bound the snapshot's path to one core period."

# subcarrier 3 of each FFT beat is never a DMRS position
[[allow]]
what = "unread_input"
names = ["fft_tdata[192]", "fft_tdata[193]", "fft_tdata[194]", "fft_tdata[195]", "fft_tdata[196]", "fft_tdata[197]", "fft_tdata[198]", "fft_tdata[199]", "fft_tdata[200]", "fft_tdata[201]", "fft_tdata[202]", "fft_tdata[203]", "fft_tdata[204]", "fft_tdata[205]", "fft_tdata[206]", "fft_tdata[207]", "fft_tdata[208]", "fft_tdata[209]", "fft_tdata[210]", "fft_tdata[211]", "fft_tdata[212]", "fft_tdata[213]", "fft_tdata[214]", "fft_tdata[215]", "fft_tdata[216]", "fft_tdata[217]", "fft_tdata[218]", "fft_tdata[219]", "fft_tdata[220]", "fft_tdata[221]", "fft_tdata[222]", "fft_tdata[223]", "fft_tdata[224]", "fft_tdata[225]", "fft_tdata[226]", "fft_tdata[227]", "fft_tdata[228]", "fft_tdata[229]", "fft_tdata[230]", "fft_tdata[231]", "fft_tdata[232]", "fft_tdata[233]", "fft_tdata[234]", "fft_tdata[235]", "fft_tdata[236]", "fft_tdata[237]", "fft_tdata[238]", "fft_tdata[239]", "fft_tdata[240]", "fft_tdata[241]", "fft_tdata[242]", "fft_tdata[243]", "fft_tdata[244]", "fft_tdata[245]", "fft_tdata[246]", "fft_tdata[247]", "fft_tdata[248]", "fft_tdata[249]", "fft_tdata[250]", "fft_tdata[251]", "fft_tdata[252]", "fft_tdata[253]", "fft_tdata[254]", "fft_tdata[255]"]
reason = "PSSCH DMRS sits on even subcarriers and PSCCH DMRS on 4k + 1, so the fourth subcarrier of a beat is never stored"

# reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["desc_data[30]", "desc_data[31]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "bits 31:30 and 63:48 of a descriptor are reserved and ignored by the interface"

# APB addresses are word aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and the interface ignores the byte offset"

# read-data bits that no register has
[[allow]]
what = "constant_output"
names = ["apb_prdata[14]", "apb_prdata[15]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has these bits: POOL ends at bit 17, the other registers below bit 14, and ID's constant 0x4A43 in bits 31:16 is 0 here, so every read returns 0 on them"
