include = ["signoff/pimc.limits.toml", "signoff/pimc.power.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/flow/final.odb"
synth = "build/flow/synth.v"
gds = "build/flow/final.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin reaches only its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_reg", "u_config_cdc.acknowledge_reg", "u_config_cdc.receiver_reset_reg",
        "u_status_cdc.request_reg", "u_status_cdc.acknowledge_reg", "u_status_cdc.receiver_reset_reg",
        "u_rst_clk.rst_n_out_reg", "u_rst_hclk.rst_n_out_reg"]
reason = "handshake toggles and each domain's synchronized reset, each taken into the other domain through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.hold*", "u_status_cdc.hold*"]
reason = "hold registers of the two bundles, captured only after the synchronized request toggle changes and held until acknowledged"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every register transfer completes with no wait state and an OKAY response, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a 32-bit access to the word at ahb_haddr[11:2]; the size is ignored and only htrans[1] tells an active transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 27"
