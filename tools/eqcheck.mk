# Equivalence of the slice's last flow netlist (global placement) and the RTL

EQCHECK_EXE ?= /usr/local/bin/eqcheck
EQCHECK_THREADS ?= 8
EQCHECK_SLICE_DIR = $(SLICE_WORK)/eqcheck
EQCHECK_SLICE_DB ?= $(SLICE_RESULTS)/3_3_place_gp.odb
EQCHECK_SLICE_SOURCES ?= $(SYNTH_SOURCES)
EQCHECK_SLICE_STAGES ?= $(dir $(SLICE_NETLIST))stages
EQCHECK_SLICE_LIBS = $(realpath $(call slice_libs,SS))

# The proof runs after the flow has brought global placement up to date.
# With EQCHECK_SLICE_BUILD empty it takes the placed database and the RTL
# as they are in the tree and rebuilds nothing.
EQCHECK_SLICE_BUILD ?= slice-global-place

# Scan outputs are tied low in the RTL and stay so until the chains are
# stitched. They come off both sides, and scan_en is held at 0.
EQCHECK_SLICE_PORTS = scan_out

# Job folder $(1): the netlist, the reference and the hints one level down.
# eqcheck refuses a path through a link, so it runs in the real folder.
# The x sources of the reference are listed, because the job takes them as
# don't care (tools/eqcheck/frg_slice.yaml says why).
define eqcheck_slice_job
	@for input in $(EQCHECK_SLICE_DB) $(EQCHECK_SLICE_STAGES) $(EQCHECK_SLICE_SOURCES); do \
	  test -e $$input || { echo "equivalence: $$input is missing"; exit 1; }; \
	done
	rm -rf $(1)
	mkdir -p $(1)/in
	NETLIST_DB=$(EQCHECK_SLICE_DB) NETLIST=$(1)/in/net.v \
	  NETLIST_REMOVE_PORTS='$(EQCHECK_SLICE_PORTS)*' $(PNR_RUN) flow/common/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	$(SYNTH_TOOL) ref --top frg_slice $(addprefix --lib ,$(EQCHECK_SLICE_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_SLICE_PORTS)) --findings $(1)/in/findings.txt \
	  -o $(1)/in/ref.v $(EQCHECK_SLICE_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	@grep -E '^(x|undriven|full_case|parallel_case) |can pass the end' $(1)/in/findings.txt \
	  | sed 's/^/reference: /' || true
	cp -r $(EQCHECK_SLICE_STAGES) $(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_SLICE_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|^threads: .*|threads: $(EQCHECK_THREADS)|" tools/eqcheck/frg_slice.yaml > $(1)/job.yaml
endef

.PHONY: equiv-slice equiv-slice-test
equiv-slice: $(EQCHECK_SLICE_BUILD)
	$(call eqcheck_slice_job,$(EQCHECK_SLICE_DIR))
	cd $$(realpath $(EQCHECK_SLICE_DIR)) && $(EQCHECK_EXE) --config job.yaml

# A netlist with one gate changed must be found not equivalent (exit 1)
equiv-slice-test: $(EQCHECK_SLICE_BUILD)
	$(call eqcheck_slice_job,$(EQCHECK_SLICE_DIR)-test)
	sed -f tests/cases/equiv_slice_mutation.sed $(EQCHECK_SLICE_DIR)-test/in/net.v > $(EQCHECK_SLICE_DIR)-test/changed.v
	@! cmp -s $(EQCHECK_SLICE_DIR)-test/in/net.v $(EQCHECK_SLICE_DIR)-test/changed.v \
	  || { echo "equiv-slice-test: the change left the netlist as it was"; exit 1; }
	mv $(EQCHECK_SLICE_DIR)-test/changed.v $(EQCHECK_SLICE_DIR)-test/in/net.v
	cd $$(realpath $(EQCHECK_SLICE_DIR)-test) && $(EQCHECK_EXE) --config job.yaml; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eqcheck gave $$status on a changed netlist, 1 expected"; exit 1; fi
	@echo "eqcheck found the changed gate"
