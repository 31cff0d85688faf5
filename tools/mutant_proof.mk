# Sequential equivalence of the surviving clock-gate mutant with the RTL: the test enable of lane
# 5's accumulator gate tied high, scan_en and scan_mode held low, both designs compared after the
# resets. Outside CI; the search takes about 20 minutes.
MUTANT_BUILD ?= $(FLOW_BUILD)/mutant_proof
MUTANT_RTL = $(MUTANT_BUILD)/rtl
MUTANT_WALL_S ?= 1500

.PHONY: mutant-proof
mutant-proof:
	@mkdir -p $(MUTANT_RTL) $(MUTANT_BUILD)/in
	cp $(FLOW_RTL) $(MUTANT_RTL)/
	sed -i -e '0,/^  import haboob_pkg::\*;$$/s//  import haboob_pkg::*;\n#(parameter bit ACC_SE_STUCK = 1'"'"'b0)/' \
	  -e '/u_accumulator_gate (/,/);/s/\.scan_en (scan_en)/.scan_en (ACC_SE_STUCK ? 1'"'"'b1 : scan_en)/' \
	  $(MUTANT_RTL)/haboob_combine_lane.sv
	sed -i 's/haboob_combine_lane u_lane (/haboob_combine_lane #(.ACC_SE_STUCK(i == 5)) u_lane (/' $(MUTANT_RTL)/haboob.sv
	@grep -q "ACC_SE_STUCK ? 1'b1" $(MUTANT_RTL)/haboob_combine_lane.sv && grep -q "ACC_SE_STUCK(i == 5)" $(MUTANT_RTL)/haboob.sv \
	  || { echo "mutant-proof: the mutation was not applied"; exit 1; }
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(MUTANT_BUILD)/synth $(FLOW_SYNTH_SDC) $(addprefix $(MUTANT_RTL)/,$(notdir $(FLOW_RTL))) \
	  > $(MUTANT_BUILD)/synth.log 2>&1 || (tail -20 $(MUTANT_BUILD)/synth.log; exit 1)
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(MUTANT_BUILD)/in/ref.findings \
	  -o $(MUTANT_BUILD)/in/ref.v $(FLOW_RTL) > $(MUTANT_BUILD)/ref.log 2>&1 || (tail -20 $(MUTANT_BUILD)/ref.log; exit 1)
	cp $(MUTANT_BUILD)/synth/haboob.v $(MUTANT_BUILD)/in/mutant.v
	rm -rf $(MUTANT_BUILD)/in/stages && cp -r $(MUTANT_BUILD)/synth/stages $(MUTANT_BUILD)/in/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(MUTANT_WALL_S)|" tools/mutant_proof_job.yaml > $(MUTANT_BUILD)/job.yaml
	cd $$(realpath $(MUTANT_BUILD)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 3 run.log; echo "mutant against the RTL: exit $$status (0 equivalent, 1 not, 2 no answer)"; exit $$status

# The same mutant in one lane alone, inside a wrapper that gives the lane the select's guarantees.
# The accumulator gate's test enable is tied high in a copy of the lane.
MUTANT_LANE = $(MUTANT_BUILD)/lane

.PHONY: mutant-proof-lane
mutant-proof-lane:
	@mkdir -p $(MUTANT_LANE) $(MUTANT_BUILD)/in
	sed -e '/u_accumulator_gate (/,/);/s/\.scan_en (scan_en)/.scan_en (1'"'"'b1)/' \
	  rtl/haboob_combine_lane.sv > $(MUTANT_LANE)/haboob_combine_lane.sv
	@grep -q "scan_en (1'b1)" $(MUTANT_LANE)/haboob_combine_lane.sv || { echo "mutant-proof-lane: the mutation was not applied"; exit 1; }
	sed 's/LANE_MODULE/haboob_combine_lane/' tests/mutant/lane_env.sv > $(MUTANT_LANE)/lane_env.sv
	$(SYNTH_TOOL) ref --top lane_env $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(MUTANT_BUILD)/in/lane_ref.findings \
	  -o $(MUTANT_BUILD)/in/lane_ref.v rtl/haboob_pkg.sv rtl/haboob_clock_gate.sv rtl/haboob_combine_lane.sv \
	  $(MUTANT_LANE)/lane_env.sv > $(MUTANT_BUILD)/lane_ref.log 2>&1 || (tail -20 $(MUTANT_BUILD)/lane_ref.log; exit 1)
	$(SYNTH_TOOL) --top lane_env $(addprefix --lib ,$(EQUIV_LIBS)) --same-polarity --threads $(EQUIV_THREADS) \
	  -o $(MUTANT_BUILD)/in/lane_mutant.v rtl/haboob_pkg.sv rtl/haboob_clock_gate.sv $(MUTANT_LANE)/haboob_combine_lane.sv \
	  $(MUTANT_LANE)/lane_env.sv > $(MUTANT_BUILD)/lane_synth.log 2>&1 || (tail -20 $(MUTANT_BUILD)/lane_synth.log; exit 1)
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(MUTANT_WALL_S)|" tools/mutant_proof_lane_job.yaml > $(MUTANT_BUILD)/lane_job.yaml
	cd $$(realpath $(MUTANT_BUILD)) || exit 1; \
	$(EQUIV_TOOL) --config lane_job.yaml > lane_run.log 2>&1; status=$$?; \
	tail -n 2 lane_run.log; echo "lane mutant against the lane: exit $$status (0 equivalent, 1 not, 2 no answer)"; exit $$status

# The surviving mutant of the macro clock gates: the test enable of peer 2's key queue read gate
# tied high in the doubly patched copy, against that copy, scan_en and scan_mode held low.
MUTANT_MACRO = $(FLOW_BUILD)/mutant_proof_macro
MUTANT_MACRO_RTL = $(MUTANT_MACRO)/rtl

.PHONY: mutant-proof-macro
mutant-proof-macro: power-copy
	@mkdir -p $(MUTANT_MACRO_RTL) $(MUTANT_MACRO)/in
	cp $(POWER_RTL) $(MUTANT_MACRO_RTL)/
	sed -i -e 's/^  import haboob_pkg::\*;$$/  import haboob_pkg::*;\n#(parameter bit READ_SE_STUCK = 1'"'"'b0)/' \
	  -e '/u_read_gate (/,/);/s/\.scan_en(scan_en)/.scan_en(READ_SE_STUCK ? 1'"'"'b1 : scan_en)/' \
	  $(MUTANT_MACRO_RTL)/haboob_key_queue.sv
	sed -i 's/haboob_key_queue u_key_queue (/haboob_key_queue #(.READ_SE_STUCK(PEER == 2)) u_key_queue (/' \
	  $(MUTANT_MACRO_RTL)/haboob_head_staging.sv
	@grep -q "READ_SE_STUCK ? 1'b1" $(MUTANT_MACRO_RTL)/haboob_key_queue.sv \
	  && grep -q "READ_SE_STUCK(PEER == 2)" $(MUTANT_MACRO_RTL)/haboob_head_staging.sv \
	  || { echo "mutant-proof-macro: the mutation was not applied"; exit 1; }
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(MUTANT_MACRO)/synth $(FLOW_SYNTH_SDC) $(addprefix $(MUTANT_MACRO_RTL)/,$(notdir $(FLOW_RTL))) \
	  > $(MUTANT_MACRO)/synth.log 2>&1 || (tail -20 $(MUTANT_MACRO)/synth.log; exit 1)
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --findings $(MUTANT_MACRO)/in/ref.findings \
	  -o $(MUTANT_MACRO)/in/ref.v $(POWER_RTL) > $(MUTANT_MACRO)/ref.log 2>&1 || (tail -20 $(MUTANT_MACRO)/ref.log; exit 1)
	cp $(MUTANT_MACRO)/synth/haboob.v $(MUTANT_MACRO)/in/mutant.v
	rm -rf $(MUTANT_MACRO)/in/stages && cp -r $(MUTANT_MACRO)/synth/stages $(MUTANT_MACRO)/in/stages
	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(MUTANT_WALL_S)|" tools/mutant_proof_job.yaml > $(MUTANT_MACRO)/job.yaml
	cd $$(realpath $(MUTANT_MACRO)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 3 run.log; echo "macro gate mutant against the doubly patched RTL: exit $$status (0 equivalent, 1 not, 2 no answer)"; \
	exit $$status

# The same mutant in one key queue alone, with the macro's behavioural model from the bench in place
# of its box, so that the proof sees the macro's own read enable. Registers are free and compared
# after the power-up ticks (mode: settled), scan_en held low. The bad input keeps the mutant and
# gives both designs a model that reads at every edge of rclk, whatever ren_in: the search must then
# find the designs different (exit 1), which shows that the proof rests on the macro holding rd_out.
MUTANT_QUEUE = $(FLOW_BUILD)/mutant_proof_queue
MUTANT_QUEUE_SOURCES = rtl/haboob_pkg.sv rtl/haboob_clock_gate.sv
MUTANT_QUEUE_LIBS = $(filter-out %/fakeregfile_64x64.lib %/fakeram_256x128.lib,$(EQUIV_LIBS))

# $(1) run name, $(2) macro model, $(3) exit status that passes, $(4) what that status shows
define mutant-queue-run
	@mkdir -p $(MUTANT_QUEUE)/$(1)/in
	$(SYNTH_TOOL) ref --top haboob_key_queue $(addprefix --lib ,$(MUTANT_QUEUE_LIBS)) \
	  --findings $(MUTANT_QUEUE)/$(1)/in/ref.findings -o $(MUTANT_QUEUE)/$(1)/in/ref.v \
	  $(MUTANT_QUEUE_SOURCES) $(POWER_COPY)/rtl/haboob_key_queue.sv $(2) \
	  > $(MUTANT_QUEUE)/$(1)/ref.log 2>&1 || (tail -20 $(MUTANT_QUEUE)/$(1)/ref.log; exit 1)
	$(SYNTH_TOOL) --top haboob_key_queue $(addprefix --lib ,$(MUTANT_QUEUE_LIBS)) --same-polarity \
	  --threads $(EQUIV_THREADS) -o $(MUTANT_QUEUE)/$(1)/in/mutant.v \
	  $(MUTANT_QUEUE_SOURCES) $(MUTANT_QUEUE)/haboob_key_queue.sv $(2) \
	  > $(MUTANT_QUEUE)/$(1)/synth.log 2>&1 || (tail -20 $(MUTANT_QUEUE)/$(1)/synth.log; exit 1)
	libs=$$(printf "'%s', " $(MUTANT_QUEUE_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(MUTANT_WALL_S)|" tools/mutant_proof_queue_job.yaml > $(MUTANT_QUEUE)/$(1)/job.yaml
	cd $$(realpath $(MUTANT_QUEUE)/$(1)) || exit 1; \
	rm -f report.json eqcheck.log; \
	$(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -E "Verdict|Found difference" run.log | tail -n 2; \
	echo "$(1): exit $$status (0 equivalent, 1 not, 2 no answer); passes on $(3), $(4)"; \
	test $$status -eq $(3)
endef

.PHONY: mutant-proof-queue
mutant-proof-queue: power-copy
	@mkdir -p $(MUTANT_QUEUE)
	sed -e '/u_read_gate (/,/);/s/\.scan_en(scan_en)/.scan_en(1'"'"'b1)/' \
	  $(POWER_COPY)/rtl/haboob_key_queue.sv > $(MUTANT_QUEUE)/haboob_key_queue.sv
	@grep -A4 "u_read_gate (" $(MUTANT_QUEUE)/haboob_key_queue.sv | grep -q "scan_en(1'b1)" \
	  || { echo "mutant-proof-queue: the mutation was not applied"; exit 1; }
	sed -e '/posedge rclk/,/end/s/if (ren_in)/if (1)/' tb/models/fakeregfile_64x64.v > $(MUTANT_QUEUE)/fakeregfile_64x64_bad.v
	@grep -q "if (1)" $(MUTANT_QUEUE)/fakeregfile_64x64_bad.v \
	  || { echo "mutant-proof-queue: the bad model was not made"; exit 1; }
	$(call mutant-queue-run,model,tb/models/fakeregfile_64x64.v,0,the mutant is equal to the key queue)
	$(call mutant-queue-run,bad_model,$(MUTANT_QUEUE)/fakeregfile_64x64_bad.v,1,the search sees a macro that reads without ren_in)
