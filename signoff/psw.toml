include = ["signoff/psw.limits.toml", "signoff/psw_bumps.toml"]
design = "design.json"
patience = 3

# The build folder; a run on another build takes -D out=FOLDER.
[vars]
out = "build/psw"

[files]
synth = "$out/synth/psw.v"
def = "$out/final/psw.def"
gds = "$out/final/psw.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/psw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psw_shift.sdc"]

# MACROS
# The kit ships models with other ports for these, so our own models with the LEF's pins stand in.
# Their Liberty views are run-time copies of the kit's with the internal power set to 0, so that
# each memory's power is the figure that the limits add for IR (flow/macro_libs.py).
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]
lib = { slow = "$out/macros/fakeregfile_64x64.lib", typical = "$out/macros/fakeregfile_64x64.lib", fast = "$out/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { slow = "$out/macros/fakeregfile_128x64.lib", typical = "$out/macros/fakeregfile_128x64.lib", fast = "$out/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]
lib = { slow = "$out/macros/fakeram7_64x256.lib", typical = "$out/macros/fakeram7_64x256.lib", fast = "$out/macros/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]
lib = { slow = "$out/macros/fakeram7_256x32.lib", typical = "$out/macros/fakeram7_256x32.lib", fast = "$out/macros/fakeram7_256x32.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cross.ack_toggle", "u_cross.req_toggle", "u_maps.u_ctrl_regs.core_irq"]
reason = "request and acknowledge toggles of the configuration handshake, and the interrupt level to the fabric side"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset.u_fab.stage1_n", "u_reset.u_fab.stage2_n", "u_reset.u_fab_in_core.stage1_n", "u_reset.u_fab_in_core.stage2_n"]
reason = "the fabric reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core.stage1_n", "u_reset.u_core.stage2_n", "u_reset.u_core_in_fab.stage1_n", "u_reset.u_core_in_fab.stage2_n"]
reason = "the core reset pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_fab.stage2_n"]
to = ["u_reset.u_fab_clear_in_core.stage1_n", "u_reset.u_fab_clear_in_core.stage2_n"]
reason = "the fabric domain reset, asserted asynchronously into the core end of the configuration handshake and released through a core synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_in_fab.stage2_n", "u_reset.u_fab_in_core.stage2_n"]
to = ["u_reset.u_core.stage1_n", "u_reset.u_core.stage2_n", "u_reset.u_fab.stage1_n", "u_reset.u_fab.stage2_n"]
reason = "each domain's copy of the other reset holds its own reset synchronizer until the other side has cleared its end of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.xfer_write", "u_ahb.xfer_addr", "u_cross.wdata_hold"]
to = ["u_cross.cfg_write", "u_cross.cfg_addr", "u_cross.cfg_wdata"]
reason = "held in fabric flops for the whole access and loaded on the core side only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cross.resp_err", "u_cross.resp_rdata"]
reason = "held in core flops and taken by the slave only when the synchronized acknowledge toggle changes"

# GOALS
# Workload power of release 1.1, the bench's sustained workload at the typical corner as in 1.0
[[goal]]
figure = "power_mw"
max = 130

# The block-wide setup margin of release 1.3, in every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.030

# FAULTS
# pend_valid and fail keep their values through a core reset
[[fault]]
patch = "tests/cases/engine_flags_reset_lost.patch"
fails = "bench"

# pend_bridge and pend_select keep their values through a core reset
[[fault]]
patch = "tests/cases/engine_pending_reset_lost.patch"
fails = "bench"

# member map entries stay valid through a core reset
[[fault]]
patch = "tests/cases/engine_member_reset_lost.patch"
fails = "bench"

# the clear after a core reset writes the last row held into every group row
[[fault]]
patch = "tests/cases/engine_row_clear_lost.patch"
fails = "bench"

# RELEASE 1.2.1 FAULTS
# a write to ENG_EVENTS drops an event of its cycle again, as in release 1.2
[[fault]]
patch = "tests/cases/release121_eng_events_write_drops_event.patch"
fails = "bench"

# bit 4 of the IRQ_STATUS read word is lost
[[fault]]
patch = "tests/cases/release121_irq_status_bit4_lost.patch"
fails = "bench"

# FAR_END and FAR_END_ENABLE no longer reach core_irq
[[fault]]
patch = "tests/cases/release121_core_irq_far_end_lost.patch"
fails = "bench"

# a write to IRQ_STATUS clears FAR_END whatever its data bit 4
[[fault]]
patch = "tests/cases/release121_far_end_clear_ignores_data.patch"
fails = "bench"

# FAR_END_ENABLE comes out of reset set
[[fault]]
patch = "tests/cases/release121_far_end_enable_reset.patch"
fails = "bench"

# IRQ_MASK bit 4 masks FAR_END, as bits 3:0 mask theirs
[[fault]]
patch = "tests/cases/release121_far_end_enable_as_mask.patch"
fails = "bench"

# a write to IRQ_MASK leaves bit 4 as it was
[[fault]]
patch = "tests/cases/release121_irq_mask_bit4_not_written.patch"
fails = "bench"

# a FAR_END event in the cycle of its clear is lost
[[fault]]
patch = "tests/cases/release121_far_end_loses_to_clear.patch"
fails = "bench"

# core_irq is two core cycles late, so ahb_irq leaves its window
[[fault]]
patch = "tests/cases/release121_core_irq_late.patch"
fails = "bench"

# RELEASE 1.4 FAULTS
# Each puts back one fault of release 1.3 that a run of the bench covers.
# ticks that a lookup given to an access saw are not counted at the client's next visit
[[fault]]
patch = "tests/cases/release14_oam_owed_lost.patch"
fails = "bench"

# a CV flag that waited behind an APS block does not go first, so MF_LENGTH 1 sends no CV block
[[fault]]
patch = "tests/cases/release14_cv_waits_behind_aps.patch"
fails = "bench"

# a multiframe start between the flag read and the clear loses its APS flag
[[fault]]
patch = "tests/cases/release14_start_lost_to_clear.patch"
fails = "bench"

# STROBE_MISSING waits for a first strobe after a core reset
[[fault]]
patch = "tests/cases/release14_strobe_missing_locked.patch"
fails = "bench"

# the REQUEST_COMMAND read-back keeps its power-up value through a core reset
[[fault]]
patch = "tests/cases/release14_command_reset_lost.patch"
fails = "bench"

# REQUEST_COMMAND reads back the fields that a REQUEST_WORD read loads
[[fault]]
patch = "tests/cases/release14_command_from_word_read.patch"
fails = "bench"

# the far end's SD on member 0 counts as an invalid word
[[fault]]
patch = "tests/cases/release14_far_end_sd_member0.patch"
fails = "bench"
