# failing demonstration of equiv-metal, included after tools/equiv.mk
EQUIV_DEMO = $(FLOW_BUILD)/equiv_metal_demo

.PHONY: equiv-metal-demo

# haboob_metal's checked netlist with the new field bits 33 and 34 crossed at the two read path
# gates (the only OA332x1 loads of the field nets), behind the count flops.
# The checker pairs the count flops with the reference's summary_sequence by what they feed, and
# any fault there breaks that pairing and ends without an answer (exit 2). The copy therefore
# names each count flop after its reference register, from the mapping of the change. It must be
# equal so named (exit 0) and different once crossed (exit 1).
equiv-metal-demo: $(METAL_DIR)/8_metal.odb $(METAL_SYNTH)/haboob.v
	@mkdir -p $(EQUIV_DEMO)/in
	$(SYNTH_TOOL) ref --top haboob $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DEMO)/in/patched.findings -o $(EQUIV_DEMO)/in/patched.v \
	  $(METAL_SYNTH)/haboob.v > $(EQUIV_DEMO)/ref.log 2>&1 || (tail -20 $(EQUIV_DEMO)/ref.log; exit 1)
	EQUIV_DB=$(METAL_DIR)/8_metal.odb EQUIV_NETLIST=$(EQUIV_DEMO)/routed_scan.v EQUIV_CHECKED=$(EQUIV_DEMO)/routed.v \
	  EQUIV_SPARES=$(SPARE_LIST) \
	  $(LAYOUT_TOOL) -no_init -exit tools/equiv_netlist.tcl > $(EQUIV_DEMO)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DEMO)/netlist.log; exit 1)

# count flops named after the reference registers
	awk -F'\t' '$$2 == "count" { printf "s/^( SDFHx1_ASAP7_75t_[A-Z]+ )%s \\(/\\1\\\\u_egress.summary_sequence[%d]$$_DFFE_PP_  (/\n", \
	  $$3, $$1 - 33 }' $(METAL_DIR)/8_metal.mapping.tsv > $(EQUIV_DEMO)/rename.sed
	sed -E -f $(EQUIV_DEMO)/rename.sed $(EQUIV_DEMO)/routed.v > $(EQUIV_DEMO)/named.v
	renamed=$$(diff $(EQUIV_DEMO)/routed.v $(EQUIV_DEMO)/named.v | grep -c '^>'); \
	  echo "count flops named: $$renamed"; test $$renamed -eq 8

# field bits 33 and 34 crossed at the read path
	sed -E -e '/^ OA332x1_/,/\);$$/ { s/\(metal_sequence_field_0\)/(crossed)/' \
	  -e 's/\(metal_sequence_field_1\)/(metal_sequence_field_0)/' -e 's/\(crossed\)/(metal_sequence_field_1)/ }' \
	  $(EQUIV_DEMO)/named.v > $(EQUIV_DEMO)/crossed.v
	crossed=$$(diff $(EQUIV_DEMO)/named.v $(EQUIV_DEMO)/crossed.v | grep -c '^>'); \
	  echo "pins crossed: $$crossed"; test $$crossed -eq 2

	libs=$$(printf "'%s', " $(EQUIV_LIBS)); \
	sed -e "s|@LIBERTY@|$${libs%, }|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_patched_job.yaml > $(EQUIV_DEMO)/job.yaml
	cd $$(realpath $(EQUIV_DEMO)) || exit 1; \
	for copy in named crossed; do \
	  cp $$copy.v in/eco.v; rm -f report.json eqcheck.log; \
	  $(EQUIV_TOOL) --config job.yaml > run_$$copy.log 2>&1; status=$$?; \
	  tail -n 1 run_$$copy.log; \
	  echo "equivalence of haboob_metal, $$copy copy: exit $$status"; \
	  case $$copy:$$status in named:0|crossed:1) ;; *) exit 1 ;; esac; \
	done
