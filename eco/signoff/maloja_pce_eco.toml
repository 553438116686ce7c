# Maloja-PCE loop hold sign-off

# The patched copy's design.json names its files relative to the copy, so the command runs from
# build/eco/src. Pass -D release=PATH where build is a link, because ../../.. then leaves the project.
include = "$release/signoff/maloja_pce.limits.toml"
design = "design.json"

[vars]
release = "../../.."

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
