[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_arsize", "m_axi_arburst"]
reason = "every write is a 64-beat INCR burst of 32-byte beats with all strobes set, and reads use the same size and burst type"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awaddr[8]", "m_axi_awaddr[9]", "m_axi_awaddr[10]"]
reason = "a write burst always starts a 2,048-byte segment slot"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "a read starts on a 32-byte beat"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]"]
reason = "AWID names one of two staging memories and ARID refill or stream, so only bit 0 is used"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, never EXOKAY or DECERR"

[[allow]]
what = "unread_input"
names = ["m_axi_rid", "m_axi_bid[1]", "m_axi_bid[2]", "m_axi_bid[3]"]
reason = "one read burst is outstanding at a time, and bit 0 of BID names the staging memory of a write"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[224]", "m_axi_rdata[225]", "m_axi_rdata[226]", "m_axi_rdata[227]", "m_axi_rdata[228]", "m_axi_rdata[229]", "m_axi_rdata[230]", "m_axi_rdata[231]", "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "bits 255 to 224 of a segment entry are zero and are not read back"

[[allow]]
what = "unread_input"
names = ["probe_header[94]", "probe_header[95]", "s_axil_wstrb"]
reason = "the probe header's two top bits are reserved, and register writes are whole words, so write strobes are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "each reset input passes its own synchronizer on the clock of its domain"

[power]
mode = "func"
workload = "test=workload"
