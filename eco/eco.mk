# the ECO revision: the base sources with eco/*.patch applied in name order
ECO_BUILD = build/eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_SOURCES_KEY = $(ECO_BUILD)/sources.key
ECO_COPIED = rtl tb tests design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SCRIPTS = eco/design_json.py

# The patched copy is redone only when the content of a source or a patch changed. The key file
# keeps its date otherwise, so that the synthesis below is not redone for a touched file.
.PHONY: eco-sources
eco-sources: $(ECO_SOURCES_KEY)

$(ECO_SOURCES_KEY): FORCE
	@mkdir -p $(ECO_BUILD)
	@key=$$(find $(ECO_COPIED) $(ECO_PATCHES) $(ECO_SCRIPTS) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$key" ] && [ -d $(ECO_SOURCES) ]; then \
	  echo "eco sources: unchanged, kept"; \
	else \
	  rm -f $@ && rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && \
	  cp -r $(ECO_COPIED) $(ECO_SOURCES)/ && \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco sources: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch > $(ECO_BUILD)/patch.log 2>&1 \
	      && ! grep -q -i 'fuzz\|offset\|hunk .* failed' $(ECO_BUILD)/patch.log \
	      || { cat $(ECO_BUILD)/patch.log; echo "eco sources: $$patch does not apply cleanly"; exit 1; }; \
	  done && \
	  python3 eco/design_json.py $(ECO_SOURCES)/design.json $(ECO_SOURCES) $(ECO_BUILD)/design.json && \
	  echo $$key > $@; \
	fi

FORCE:

# synthesis of the patched design with the base's script and settings
ECO_SYNTH_BUILD = build/cgp_eco
ECO_FILE_LIST = python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))'

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_BUILD)/synth.v

$(ECO_SYNTH_BUILD)/synth.v: $(ECO_SOURCES_KEY) constraints/cgp_func.sdc $(FLOW_SDC) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO_SYNTH_BUILD)
	$(SYNTHESIS) $(ECO_SYNTH_BUILD) $$($(ECO_FILE_LIST) $(ECO_SOURCES)) > $(ECO_SYNTH_BUILD)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_BUILD)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack|total negative slack) " $(ECO_SYNTH_BUILD)/synth.log

# the synthesized ECO revision against its patched RTL
ECO_CHECK_DIR = $(shell realpath -m build)/cgp_eco

.PHONY: eco-rtl-equivalence
eco-rtl-equivalence: $(ECO_SYNTH_BUILD)/synth.v
	$(call ECO_EQUIVALENCE_CHECK,$(ECO_CHECK_DIR)/rtl_equivalence,,$(ECO_SYNTH_BUILD)/synth.v,$(ECO_SYNTH_BUILD)/hints,$$($(ECO_FILE_LIST) $(ECO_SOURCES)))

# The netlist edit applied to a copy of the routed base and written out as Verilog, against the
# synthesized ECO revision. Nothing is placed or routed for this.
ECO_BASE_DB ?= $(CGP_BUILD)/final.odb
ECO_EDIT = $(ECO_SYNTH_BUILD)/edit

# The key holds the base's checksum, so that the edit is redone on another base even when that one
# is older than the last edit.
ECO_BASE_KEY = $(ECO_SYNTH_BUILD)/base.key

$(ECO_BASE_KEY): $(ECO_BASE_DB) FORCE
	@mkdir -p $(@D)
	@key=$$(sha256sum < $(ECO_BASE_DB) | cut -c1-64); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$key" ]; then echo "eco base: $(ECO_BASE_DB), new key"; echo $$key > $@; fi

# The base's latest arrival at SS on every net, which the edit's choices by timing read, timed on the
# base's routed DEF with the ECO timing report's extraction. It is timed again for every new base.
ECO_BASE_DEF ?= $(patsubst %.odb,%.def,$(ECO_BASE_DB))
ECO_ARRIVALS = $(ECO_SYNTH_BUILD)/base_arrivals.txt

$(ECO_ARRIVALS): $(ECO_BASE_KEY) eco/arrivals.tcl constraints/cgp_func_1g.sdc constraints/cgp_func.sdc
	CGP_BASE_DEF=$(ECO_BASE_DEF) CGP_BASE_SPEF=$(ECO_SYNTH_BUILD)/base_arrivals.spef CGP_SDC=constraints/cgp_func_1g.sdc \
	  CGP_ECO_ARRIVALS=$@ openroad -no_splash -threads 4 -exit eco/arrivals.tcl > $(ECO_SYNTH_BUILD)/base_arrivals.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_BUILD)/base_arrivals.log; exit 1; }
	tail -1 $(ECO_SYNTH_BUILD)/base_arrivals.log

$(ECO_EDIT)/edited.v: $(ECO_BASE_KEY) $(ECO_ARRIVALS) eco/logic.tcl eco/spare_map.tcl eco/edit_netlist.tcl
	mkdir -p $(ECO_EDIT)
	CGP_ECO_BASE_DB=$(ECO_BASE_DB) CGP_ECO_INSTANCES=$(ECO_EDIT)/instances.txt CGP_ECO_NETLIST=$@.tmp \
	  CGP_ECO_ARRIVALS=$(ECO_ARRIVALS) CGP_ECO_LIBS="$(ECO_EDIT_LIBS)" $(OPENROAD_EXE) -no_splash -exit eco/edit_netlist.tcl > $(ECO_EDIT)/edit.log 2>&1 \
	  || { tail -20 $(ECO_EDIT)/edit.log; exit 1; }
	grep '^eco:' $(ECO_EDIT)/edit.log
	mv $@.tmp $@

.PHONY: eco-netlist-equivalence
eco-netlist-equivalence: $(ECO_SYNTH_BUILD)/synth.v $(ECO_EDIT)/edited.v
	$(call ECO_EQUIVALENCE_CHECK,$(ECO_CHECK_DIR)/netlist_equivalence,$(ECO_SYNTH_BUILD)/synth.v,$(ECO_EDIT)/edited.v,,$$($(ECO_FILE_LIST) $(ECO_SOURCES)))

# The netlist proof on an edit whose stop flags lack the first-hop term (the AOI22's second pair
# takes the later-hop pair again). The proof must refuse it with a difference, which shows that it
# sees the term; an undecided proof fails the check. ECO_PROBE_SED is the change to the edit, and
# ECO_PROBE_CHANGES=yes asks that it change eco/logic.tcl.
ECO_PROBE_SED ?= s/B1 \$$first_low B2 \$$first_high/B1 $$low B2 $$high/
ECO_PROBE_CHANGES ?= yes
ECO_PROBE ?= $(ECO_SYNTH_BUILD)/probe
ECO_PROBE_CHECK_DIR ?= $(ECO_CHECK_DIR)/probe_equivalence

$(ECO_PROBE)/edited.v: $(ECO_BASE_KEY) $(ECO_ARRIVALS) eco/logic.tcl eco/spare_map.tcl eco/edit_netlist.tcl
	rm -rf $(ECO_PROBE) && mkdir -p $(ECO_PROBE)
	cp eco/edit_netlist.tcl eco/spare_map.tcl $(ECO_PROBE)/
	sed '$(ECO_PROBE_SED)' eco/logic.tcl > $(ECO_PROBE)/logic.tcl
	if [ "$(ECO_PROBE_CHANGES)" = yes ]; then ! cmp -s eco/logic.tcl $(ECO_PROBE)/logic.tcl; \
	else cmp eco/logic.tcl $(ECO_PROBE)/logic.tcl; fi
	CGP_ECO_BASE_DB=$(ECO_BASE_DB) CGP_ECO_INSTANCES=$(ECO_PROBE)/instances.txt CGP_ECO_NETLIST=$@.tmp \
	  CGP_ECO_ARRIVALS=$(ECO_ARRIVALS) CGP_ECO_LIBS="$(ECO_EDIT_LIBS)" $(OPENROAD_EXE) -no_splash -exit $(ECO_PROBE)/edit_netlist.tcl > $(ECO_PROBE)/edit.log 2>&1 \
	  || { tail -20 $(ECO_PROBE)/edit.log; exit 1; }
	mv $@.tmp $@

.PHONY: eco-netlist-equivalence-probe eco-probe-proof eco-netlist-equivalence-probe-case
eco-netlist-equivalence-probe: $(ECO_SYNTH_BUILD)/synth.v $(ECO_PROBE)/edited.v
	-$(MAKE) --no-print-directory eco-probe-proof
	$(call EQUIVALENCE_REFUTED,$(ECO_PROBE_CHECK_DIR))

eco-probe-proof:
	$(call ECO_EQUIVALENCE_CHECK,$(ECO_PROBE_CHECK_DIR),$(ECO_SYNTH_BUILD)/synth.v,$(ECO_PROBE)/edited.v,,$$($(ECO_FILE_LIST) $(ECO_SOURCES)))

# The probe on the correct edit (the change left out, in folders of its own): the probe has to fail,
# and for the right reason, an edit the same as the correct one that the proof accepts.
ECO_PROBE_CASE = $(ECO_SYNTH_BUILD)/probe_case
ECO_PROBE_CASE_CHECK_DIR = $(ECO_CHECK_DIR)/probe_case_equivalence

eco-netlist-equivalence-probe-case: $(ECO_SYNTH_BUILD)/synth.v $(ECO_EDIT)/edited.v
	rm -rf $(ECO_PROBE_CASE) $(ECO_PROBE_CASE_CHECK_DIR)
	if $(MAKE) --no-print-directory eco-netlist-equivalence-probe ECO_PROBE_SED= ECO_PROBE_CHANGES=no \
	    ECO_PROBE=$(ECO_PROBE_CASE) ECO_PROBE_CHECK_DIR=$(ECO_PROBE_CASE_CHECK_DIR); then \
	  echo "probe case: the probe passed on the correct edit"; exit 1; fi
	cmp $(ECO_EDIT)/edited.v $(ECO_PROBE_CASE)/edited.v
	test "$$(cat $(ECO_PROBE_CASE_CHECK_DIR)/exit_status)" = 0
	echo "probe case: the probe failed on the correct edit, which the proof accepted"

# The proof's copy on a netlist whose spare flip-flop has an open SI: taking the spares out has to
# fail there, and name that pin.
ECO_SPARE_CASE = tests/cases/spare_flop_scan_open.v

.PHONY: eco-unchain-spares-case
eco-unchain-spares-case:
	mkdir -p $(ECO_SYNTH_BUILD)
	if python3 eco/unchain_spare_flops.py $(ECO_SPARE_CASE) $(ECO_SYNTH_BUILD)/spare_case.v 2> $(ECO_SYNTH_BUILD)/spare_case.log; then \
	  echo "spare case: $(ECO_SPARE_CASE) passed"; exit 1; fi
	cat $(ECO_SYNTH_BUILD)/spare_case.log
	grep -q 'spare_r0c0_0: SI is open' $(ECO_SYNTH_BUILD)/spare_case.log
	echo "spare case: refused for the open SI"
