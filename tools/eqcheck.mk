# Equivalence of the slice's last flow netlist (global placement) and the RTL

EQCHECK_EXE ?= /usr/local/bin/eqcheck
EQCHECK_SLICE_DIR = $(SLICE_WORK)/eqcheck
EQCHECK_SLICE_STAGES = $(dir $(SLICE_NETLIST))stages
EQCHECK_SLICE_LIBS = $(realpath $(call slice_libs,SS))

# Scan outputs are tied low in the RTL and stay so until the chains are
# stitched. They come off both sides, and scan_en is held at 0.
EQCHECK_SLICE_PORTS = scan_out

# Job folder $(1): the netlist, the reference and the hints one level down.
# eqcheck refuses a path through a link, so it runs in the real folder.
define eqcheck_slice_job
	rm -rf $(1)
	mkdir -p $(1)/in
	NETLIST_DB=$(SLICE_RESULTS)/3_3_place_gp.odb NETLIST=$(1)/in/net.v \
	  NETLIST_REMOVE_PORTS='$(EQCHECK_SLICE_PORTS)*' $(PNR_RUN) flow/common/write_netlist.tcl \
	  > $(1)/netlist.log 2>&1
	$(SYNTH_TOOL) ref --top frg_slice $(addprefix --lib ,$(EQCHECK_SLICE_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_SLICE_PORTS)) --findings $(1)/in/findings.txt \
	  -o $(1)/in/ref.v $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp -r $(EQCHECK_SLICE_STAGES) $(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQCHECK_SLICE_LIBS),'$(lib)',)|; s|,\]|]|" \
	  tools/eqcheck/frg_slice.yaml > $(1)/job.yaml
endef

.PHONY: equiv-slice equiv-slice-test
equiv-slice: slice-global-place
	$(call eqcheck_slice_job,$(EQCHECK_SLICE_DIR))
	cd $$(realpath $(EQCHECK_SLICE_DIR)) && $(EQCHECK_EXE) --config job.yaml

# A netlist with one gate changed must be found not equivalent (exit 1)
equiv-slice-test: slice-global-place
	$(call eqcheck_slice_job,$(EQCHECK_SLICE_DIR)-test)
	sed -i -f tests/cases/equiv_slice_mutation.sed $(EQCHECK_SLICE_DIR)-test/in/net.v
	cd $$(realpath $(EQCHECK_SLICE_DIR)-test) && $(EQCHECK_EXE) --config job.yaml; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eqcheck gave $$status on a changed netlist, 1 expected"; exit 1; fi
	@echo "eqcheck found the changed gate"
