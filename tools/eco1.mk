# ECO 1 comparison and proof

ECO1_COMPARE_DIR = $(realpath $(ECO1_BUILD))/compare
ECO1_PROOF_DIR = $(realpath $(ECO1_BUILD))/proof
ECO1_JOB = sed -e 's|KIT|$(KIT)|g' -e 's|PLATFORM|$(PLATFORM)|g'

.PHONY: eco1_compare eco1_proof
eco1_compare: $(ECO1_BUILD)/compare/summary.txt

# Compare the release synthesis with the patched one at every register and clock gate
# The clock gates are compared as cells, so a gate whose enable changed is a point of its own. The proof cannot pass,
# since the patch adds registers: eqcheck exits 1 or 2, and tools/eco1_compare.py accepts only the listed points.
$(ECO1_BUILD)/compare/summary.txt: $(NETLIST) $(ECO1_NETLIST) tools/eco1_compare.yaml tools/eco1_compare.py
	rm -rf $(ECO1_BUILD)/compare && mkdir -p $(ECO1_BUILD)/compare/in
	cp $(NETLIST) $(ECO1_BUILD)/compare/in/release.v
	cp $(ECO1_NETLIST) $(ECO1_BUILD)/compare/in/patched.v
	$(ECO1_JOB) tools/eco1_compare.yaml > $(ECO1_BUILD)/compare/job.yaml
	cd $(ECO1_COMPARE_DIR) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	$(PYTHON) tools/eco1_compare.py $(ECO1_BUILD)/compare --out $@

# Prove the ECO netlist equal to the patched synthesis, register by register and gate by gate
eco1_proof: $(ECO1_BUILD)/route/vireo_rpu.v $(ECO1_NETLIST)
	rm -rf $(ECO1_BUILD)/proof && mkdir -p $(ECO1_BUILD)/proof/in
	$(PYTHON) scripts/remove_ports.py $(ECO1_NETLIST) $(ECO1_BUILD)/proof/in/patched.v scan_out
	$(PYTHON) scripts/remove_ports.py $(ECO1_BUILD)/route/vireo_rpu.v $(ECO1_BUILD)/proof/in/eco.v scan_out
	$(ECO1_JOB) tools/eco1_proof.yaml > $(ECO1_BUILD)/proof/job.yaml
	cd $(ECO1_PROOF_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
