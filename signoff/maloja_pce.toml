# Maloja-PCE sign-off

include = "signoff/maloja_pce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with the platform's abstracts and Liberty and the project's own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.v"]

# Crossings between clk_rf and clk_div2
[[crossing]]
scheme = "synchroniser"
from = ["u_fifos.u_ul_write_sync.gray", "u_fifos.u_ul_read_sync.gray", "u_fifos.u_dl_write_sync.gray",
        "u_fifos.u_dl_read_sync.gray", "u_fifos.u_event_sync.toggle", "u_fifos.u_ul_write.bundle_toggle"]
reason = "FIFO pointers cross in Gray code, and events and the advance bundle as toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifos.u_ul_write.bundle_address", "u_fifos.u_ul_write.bundle_advance"]
reason = "the advance bundle is held until its toggle has crossed, and the RF side takes it only on a change of the synchronized toggle"

# Crossings between clk_gnss and the core group
[[crossing]]
scheme = "synchroniser"
from = ["u_orbit.u_gnss_fifo.write_gray", "u_orbit.u_gnss_fifo.read_gray",
        "u_orbit.u_gnss_fifo.write_binary[2]", "u_orbit.u_gnss_fifo.read_binary[2]"]
reason = "the GNSS FIFO pointers cross in Gray code through two-flop synchronizers, and synthesis merges the top Gray bit with the equal binary bit"

[[crossing]]
scheme = "qualified"
from = ["u_orbit.u_gnss_fifo.storage"]
reason = "a GNSS FIFO word is read only once the write pointer that covers it has crossed, and it is held until the read pointer passes it"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rf_rst_n", "gnss_rst_n"]
reason = "each reset input asserts asynchronously and is released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_core_reset.rst_out", "u_clocks.u_rf_reset.rst_out", "u_clocks.u_gnss_reset.rst_out"]
reason = "each domain's synchronized reset crosses into the other domains of the structures that it shares through a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"
