# ============================================================================
# sim.mk  scan chain files, scan shift, netlist MBIST and reset checks
# ============================================================================

# Netlists are written from each level's final database. Any other netlist
# can be given, e.g. make scan-shift-slice SLICE_NETLIST=build/sim/slice_place.v
# Each chain file is written beside its netlist. When both netlists share a
# folder, SLICE_CHAINS or TOP_CHAINS must name another file.

SLICE_NETLIST ?= build/ses_slice/final.v
TOP_NETLIST   ?= build/ses_top/final.v
SLICE_CHAINS  ?= $(dir $(SLICE_NETLIST))scan_chains.json
TOP_CHAINS    ?= $(dir $(TOP_NETLIST))scan_chains.json
SIM_BUILD     := build/sim
OPENROAD      ?= openroad
SCAN_TRACE    := scripts/write_scan_chains.py scripts/sim_scan_trace.py

.PHONY: scan-chains scan-chains-bad scan-shift-slice scan-shift-top scan-shift-bad mbist-gate \
        mbist-gate-bad reset-x reset-x-bad reset-x-gate reset-x-gate-bad sim-checks sim-bad-inputs sim-netlist

SIM_CHECKS := scan-shift-slice scan-shift-top mbist-gate reset-x reset-x-gate

sim-checks: $(SIM_CHECKS)

sim-bad-inputs: scan-chains-bad scan-shift-bad mbist-gate-bad reset-x-bad reset-x-gate-bad

# ----------------------------------------------------------------------------
# Scan chain files
# ----------------------------------------------------------------------------

scan-chains: $(SLICE_CHAINS) $(TOP_CHAINS)

$(SLICE_CHAINS): $(SLICE_NETLIST) $(SCAN_TRACE)
	@python3 scripts/write_scan_chains.py ses_slice $@ $(SLICE_NETLIST)

$(TOP_CHAINS): $(TOP_NETLIST) $(SLICE_NETLIST) $(SLICE_CHAINS) $(SCAN_TRACE)
	@python3 scripts/write_scan_chains.py ses_top $@ $(TOP_NETLIST) $(SLICE_NETLIST) --slice-chains $(SLICE_CHAINS)

# The SI pin of the 1,000th scan flop in the file moves to an undriven net,
# which cuts one chain in two. The generator must refuse the netlist for that
# reason, and not for a crash or a missing input. Then the first NAND2 input
# moves onto scan_in[0], which makes the scan input feed logic: the setup cut
# at the scan inputs no longer holds, and the generator must refuse that too.
scan-chains-bad:
	@mkdir -p $(SIM_BUILD)/chains_bad
	@awk '/\.SI\(/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(scan_cut)") } 1' $(SLICE_NETLIST) \
	  > $(SIM_BUILD)/chains_bad/cut.v
	@python3 scripts/write_scan_chains.py ses_slice $(SIM_BUILD)/chains_bad/cut.json $(SIM_BUILD)/chains_bad/cut.v \
	  > $(SIM_BUILD)/chains_bad/cut.log 2>&1; grep -v "^ " $(SIM_BUILD)/chains_bad/cut.log
	@grep -q "^ERROR ses_slice chain [0-7]: ends after" $(SIM_BUILD)/chains_bad/cut.log && \
	  test ! -f $(SIM_BUILD)/chains_bad/cut.json \
	  || { echo "scan-chains-bad FAIL: the cut chain was not refused"; exit 1; }
	@echo "scan-chains-bad PASS: the cut chain was refused"
	@awk '/^ *NAND2/ && !found { armed = 1 } armed && /\.A\(/ { sub(/\.A\([^)]*\)/, ".A(scan_in[0])"); armed = 0; found = 1 } 1' \
	  $(SLICE_NETLIST) > $(SIM_BUILD)/chains_bad/tapped.v
	@python3 scripts/write_scan_chains.py ses_slice $(SIM_BUILD)/chains_bad/tapped.json $(SIM_BUILD)/chains_bad/tapped.v \
	  > $(SIM_BUILD)/chains_bad/tapped.log 2>&1; grep -v "^ " $(SIM_BUILD)/chains_bad/tapped.log
	@grep -q "^ERROR ses_slice: scan_in\[0\] reaches .*which is not scan-only" $(SIM_BUILD)/chains_bad/tapped.log && \
	  test ! -f $(SIM_BUILD)/chains_bad/tapped.json \
	  || { echo "scan-chains-bad FAIL: a scan input that feeds logic was not refused"; exit 1; }
	@echo "scan-chains-bad PASS: a scan input that feeds logic was refused"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift-slice: $(SLICE_CHAINS)
	@scripts/sim_scan.sh scan-shift-slice $(SIM_BUILD)/scan_slice $(SLICE_CHAINS) $(SLICE_NETLIST)

scan-shift-top: $(TOP_CHAINS)
	@scripts/sim_scan.sh scan-shift-top $(SIM_BUILD)/scan_top $(TOP_CHAINS) $(SLICE_NETLIST) $(TOP_NETLIST)

# Two scan flops with swapped SI, and one with SE tied low, must both fail.
# Each faulty netlist gets its own chain file, so the swap already fails
# there, while the SE fault leaves the chains intact and fails in the shift.
scan-shift-bad:
	@mkdir -p $(SIM_BUILD)/scan_bad
	@python3 scripts/sim_bad_inputs.py si-swap $(SLICE_NETLIST) $(SIM_BUILD)/scan_bad/si_swap.v
	@python3 scripts/sim_bad_inputs.py se-low $(SLICE_NETLIST) $(SIM_BUILD)/scan_bad/se_low.v
	@! { python3 scripts/write_scan_chains.py ses_slice $(SIM_BUILD)/scan_bad/si_swap.json $(SIM_BUILD)/scan_bad/si_swap.v && \
	     scripts/sim_scan.sh "scan-shift-slice, SI swapped:" $(SIM_BUILD)/scan_bad/si_swap \
	       $(SIM_BUILD)/scan_bad/si_swap.json $(SIM_BUILD)/scan_bad/si_swap.v; } \
	  || { echo "scan-shift-bad FAIL: swapped SI passed"; exit 1; }
	@! { python3 scripts/write_scan_chains.py ses_slice $(SIM_BUILD)/scan_bad/se_low.json $(SIM_BUILD)/scan_bad/se_low.v && \
	     scripts/sim_scan.sh "scan-shift-slice, SE low:" $(SIM_BUILD)/scan_bad/se_low \
	       $(SIM_BUILD)/scan_bad/se_low.json $(SIM_BUILD)/scan_bad/se_low.v; } \
	  || { echo "scan-shift-bad FAIL: SE tied low passed"; exit 1; }
	@echo "scan-shift-bad PASS: both faulty netlists failed"

# ----------------------------------------------------------------------------
# MBIST on the netlists
# ----------------------------------------------------------------------------

mbist-gate:
	@scripts/sim_mbist.sh mbist-gate $(SIM_BUILD)/mbist_gate $(TOP_NETLIST) $(SLICE_NETLIST)

# A stuck bit in bank 3 of slice 6, then the kit model's OR write in every bank
mbist-gate-bad:
	@! scripts/sim_mbist.sh "mbist-gate, stuck bit:" $(SIM_BUILD)/mbist_gate $(TOP_NETLIST) $(SLICE_NETLIST) \
	  "+stuck_bank=g_row[1].g_column[2].u_slice.g_bank[3]" +stuck_bit=17 \
	  || { echo "mbist-gate-bad FAIL: stuck bit passed"; exit 1; }
	@! scripts/sim_mbist.sh "mbist-gate, OR write:" $(SIM_BUILD)/mbist_gate $(TOP_NETLIST) $(SLICE_NETLIST) +or_write \
	  || { echo "mbist-gate-bad FAIL: OR write passed"; exit 1; }
	@echo "mbist-gate-bad PASS: both faulty bank models failed"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

reset-x:
	@scripts/sim_reset_x.sh reset-x $(SIM_BUILD)/reset_x

# The egress stream FIFO pointers without their reset
reset-x-bad:
	@mkdir -p $(SIM_BUILD)/reset_x_bad
	@python3 scripts/sim_bad_inputs.py egress-reset rtl/ses_egress.sv $(SIM_BUILD)/reset_x_bad/ses_egress.sv
	@! scripts/sim_reset_x.sh "reset-x, egress reset removed:" $(SIM_BUILD)/reset_x_bad $(SIM_BUILD)/reset_x_bad/ses_egress.sv \
	  || { echo "reset-x-bad FAIL: missing reset passed"; exit 1; }
	@echo "reset-x-bad PASS: the missing reset was found"

# The same run on the netlists of both levels
reset-x-gate:
	@RESET_X_NETLISTS="$(TOP_NETLIST) $(SLICE_NETLIST)" scripts/sim_reset_x.sh reset-x-gate $(SIM_BUILD)/reset_x_gate

# The egress link register with a floating data input
reset-x-gate-bad:
	@mkdir -p $(SIM_BUILD)/reset_x_gate_bad
	@python3 scripts/sim_bad_inputs.py link-float $(TOP_NETLIST) $(SIM_BUILD)/reset_x_gate_bad/top.v
	@! RESET_X_NETLISTS="$(SIM_BUILD)/reset_x_gate_bad/top.v $(SLICE_NETLIST)" \
	  scripts/sim_reset_x.sh "reset-x-gate, link register floating:" $(SIM_BUILD)/reset_x_gate_bad \
	  || { echo "reset-x-gate-bad FAIL: the floating register passed"; exit 1; }
	@echo "reset-x-gate-bad PASS: the floating register was found"

# ----------------------------------------------------------------------------
# Netlist of a database
# ----------------------------------------------------------------------------

sim-netlist:
	@test -n "$(SIM_DB)" -a -n "$(SIM_NETLIST)" || { echo "give SIM_DB and SIM_NETLIST"; exit 1; }
	@SIM_DB=$(SIM_DB) SIM_NETLIST=$(SIM_NETLIST) $(OPENROAD) -no_init -no_splash -exit \
	  scripts/sim_write_netlist.tcl 2>&1 | grep -v "STA-1212\|ODB-0227\|ODB-0394"; exit $${PIPESTATUS[0]}
