# mask check of the ECO revision's GDS against the base's
# Only the metal and via layers, M1 and V1 and up, may differ.
MASK_DIR = $(BUILD)/masks
MASK_THREADS ?= 4
MASK_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# The DEF reader puts the placement blockages on a layer of its own, PLACEMENT_BLK, which the
# platform's map does not number. The flow's GDS holds it at 31/0.
MASK_READER_LAYERS ?= 31/0=PLACEMENT_BLK
MASK_CHECK = $(or $(PYTHON_EXE),python3) scripts/mask_check.py --top cgp --tech $(MASK_TECH) --threads $(MASK_THREADS) \
	$(addprefix --reader-layer ,$(MASK_READER_LAYERS))

.PHONY: mask-check mask-check-cases mask-check-1.1

mask-check:
	@mkdir -p $(MASK_DIR)
	@status=0; $(MASK_CHECK) $(CGP_BUILD)/final.gds $(CGP_ECO_BUILD)/final.gds --report $(MASK_DIR)/mask_check.txt \
	  > $(MASK_DIR)/mask_check.log 2>&1 || status=$$?; \
	awk '/^base layers that differ/ { shown = 1 } shown || /^MASK CHECK/' $(MASK_DIR)/mask_check.log; \
	grep -q '^MASK CHECK' $(MASK_DIR)/mask_check.log || tail -20 $(MASK_DIR)/mask_check.log; \
	echo "report: $(MASK_DIR)/mask_check.txt"; \
	exit $$status

# The check's own cases are clipped from a 12 um square of MASK_CASE_SOURCE. Each is compared
# with the unchanged clip and must give the exit code and verdict listed.
MASK_CASE_SOURCE ?= $(CGP_BUILD)/final.gds
MASK_CASE_DIR = $(MASK_DIR)/cases
MASK_CASES = same:0:PASS.*none \
	metal:0:PASS.*30/0 \
	metal_pin:0:PASS.*19/251 \
	base:1:FAIL.*11/0 \
	base_pin:1:FAIL.*1/251 \
	unmapped:2:CANNOT.JUDGE.*63/0 \
	renamed:2:CANNOT.JUDGE.*top \
	missing:2:CANNOT.JUDGE.*no.file

mask-check-cases:
	@rm -rf $(MASK_CASE_DIR)
	$(MASK_CHECK) $(MASK_CASE_SOURCE) --make-cases $(MASK_CASE_DIR)
	@failed=0; \
	for entry in $(MASK_CASES); do \
	  IFS=: read -r name expected pattern <<< "$$entry"; \
	  status=0; \
	  $(MASK_CHECK) $(MASK_CASE_DIR)/same.gds $(MASK_CASE_DIR)/$$name.gds \
	    --report $(MASK_CASE_DIR)/$$name.txt > $(MASK_CASE_DIR)/$$name.log 2>&1 || status=$$?; \
	  verdict=$$(grep '^MASK CHECK' $(MASK_CASE_DIR)/$$name.log | tail -1); \
	  if [ $$status -eq $$expected ] && grep -Eq "^MASK CHECK ($$pattern)" <<< "$$verdict"; then \
	    echo "$$name: exit $$status as expected, $$verdict"; \
	  else \
	    echo "$$name: WRONG, exit $$status where $$expected was expected, $${verdict:-no verdict}"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "mask-check-cases: PASS" || { echo "mask-check-cases: FAIL"; exit 1; }

# Release 1.1's layouts, built from its own commit, must be refused with a base layer named.
# Its make runs the flow at 8 threads, so it is held to MASK_BUILD_CPUS. The environment is
# cleared to keep this tree's exported settings out of the older build.
RELEASE_11 = a6daf4d
RELEASE_11_DIR = $(BUILD)/release-1.1
MASK_BUILD_CPUS ?= 0-3

mask-check-1.1:
	rm -rf $(RELEASE_11_DIR)
	mkdir -p $(RELEASE_11_DIR)/src
	git archive $(RELEASE_11) | tar -x -C $(RELEASE_11_DIR)/src
	@start=$$(date +%s); \
	cd $(RELEASE_11_DIR)/src && env -i HOME="$$HOME" PATH="$$PATH" LANG=C.UTF-8 FLOW_HOME="$(FLOW_HOME)" PYTHON_EXE="$(PYTHON_EXE)" \
	  taskset -c $(MASK_BUILD_CPUS) make eco-gds > $(RELEASE_11_DIR)/build.log 2>&1 \
	  || { tail -20 $(RELEASE_11_DIR)/build.log; echo "mask-check-1.1: FAIL, release 1.1 did not build"; exit 1; }; \
	echo "mask-check-1.1: release 1.1 built in $$(( $$(date +%s) - start )) s"
	@status=0; \
	$(MASK_CHECK) $(RELEASE_11_DIR)/src/build/cgp/final.gds $(RELEASE_11_DIR)/src/build/cgp_eco/final.gds \
	  --report $(RELEASE_11_DIR)/mask_check.txt > $(RELEASE_11_DIR)/mask_check.log 2>&1 || status=$$?; \
	awk '/^base layers that differ/ { shown = 1 } shown || /^MASK CHECK/' $(RELEASE_11_DIR)/mask_check.log; \
	if [ $$status -eq 1 ] && grep -Eq '^MASK CHECK FAIL: base layers differ: [0-9]+/[0-9]+ ' $(RELEASE_11_DIR)/mask_check.log; then \
	  echo "mask-check-1.1: PASS, the check refuses release 1.1 (exit $$status)"; \
	else \
	  tail -5 $(RELEASE_11_DIR)/mask_check.log; \
	  echo "mask-check-1.1: FAIL, exit $$status without a base layer named"; exit 1; \
	fi
