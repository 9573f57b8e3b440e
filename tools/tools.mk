# how each stage's tool is called

CPUS ?= 0-3
pinned = taskset -c $(CPUS)

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SIZES = 512x32 256x32 512x64 256x16
SLOW_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

TOOL_VERSIONS = $(shell gatesyn --version; laypnr -version; eqcheck --version)

# synthesis: output folder, SDC, RTL files
synthesize = $(pinned) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# reference of the RTL for the equivalence check, without the scan outputs
# that only the layout drives
write_reference = gatesyn ref --top cinnabar $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
    --remove-port scan_out --threads 4 -o $(1) $(2) > $(1).log 2>&1

# reference of the RTL with every port, for a netlist before scan stitching
write_full_reference = gatesyn ref --top cinnabar $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
    --threads 4 -o $(1) $(2) > $(1).log 2>&1

# layout stage: script, results folder, netlist, SDC, log
place_and_route = FLOW_RESULTS=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) \
    $(pinned) laypnr -exit $(1) > $(5) 2>&1

# equivalence: job folder (real path, inputs below it in in/)
equivalence = sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBERTY),'$(lib)'))|' \
    tools/equivalence.yaml > $(1)/job.yaml && cd $(1) && $(pinned) eqcheck --config job.yaml > run.log 2>&1

comma = ,

# the netlist copy for the equivalence check, with scan_out an inner wire and
# without its pads, as in the reference. Scan enables are tied off behind the
# scan_en pad, because the checker takes pads as boxes and holds top inputs only.
strip_scan_outputs = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
    head, rest = text.split(");", 1); head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head); \
    rest = re.sub(r"\boutput (\[3:0\] )?scan_out;", r"wire \1scan_out;", rest, count=1); \
    rest = re.sub(r"sg13g2_IOPad\w+ \\u_pad_scan_out_\d/u_io\s*\(.*?\);", "", rest, flags=re.S); \
    rest = re.sub(r"sg13g2_sdfrbp_1 .*?\);", lambda m: re.sub(r"\.SCE\([^)]*\)", ".SCE(1\x27b0)", m.group(0)), rest, flags=re.S); \
    open(sys.argv[2], "w").write(head + ");" + rest)' $(1) $(2)

# KLayout batch script: script, log, -rd settings
klayout_batch = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
    $(pinned) klayout -n sg13g2 -zz -r $(1) $(foreach setting,$(3),-rd $(setting)) > $(2) 2>&1
