# BACK END
# The detailed placement of a flow run is copied into build/backend/RUN and
# taken through the clock tree, global and detailed routing, an ECO round and
# the final outputs, then streamed to GDS and sealed and filled.
BACKEND := build/backend/$(RUN)
BACKEND_LOGS := $(BACKEND)/logs
BACKEND_THREADS := 6
BACKEND_CPUS ?= 1-6
BACKEND_PIN := taskset -c $(BACKEND_CPUS)
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
BACKEND_INPUTS := flow/corners.tcl $(SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc tools/backend.mk

# Each stage's wall time (s) and peak memory (kB) go to times.txt.
timed = /usr/bin/time -a -o $(BACKEND_LOGS)/times.txt -f "$(1) %e %M" $(BACKEND_PIN)

# laypnr's hold repair pads ends that meet the hold margin narrowly unless
# told to keep nothing in hand there; the flow's margin already holds what
# sign-off's extraction needs, so padding past it only adds buffers.
BACKEND_HOLD_OPTIONS := -hold_missed_only

backend_layout = BACKEND_BUILD=$(abspath $(BACKEND)) BACKEND_FUNC_SDC=$(abspath $(FUNC_SDC)) \
  BACKEND_SHIFT_SDC=$(abspath $(SHIFT_SDC)) BACKEND_THREADS=$(BACKEND_THREADS) \
  BACKEND_HOLD_OPTIONS="$(BACKEND_HOLD_OPTIONS)" TX_TIMER="laypnr -exit" \
  $(call timed,$(2)) laypnr -exit $(1)

.PHONY: backend backend-cts backend-grt backend-route backend-eco backend-tx backend-final backend-gds \
  backend-fill backend-picture backend-density backend-drc backend-clean

backend: backend-fill backend-picture
backend-cts: $(BACKEND)/4_1_cts.odb
backend-grt: $(BACKEND)/5_1_grt.odb
backend-route: $(BACKEND)/5_2_route.odb
backend-eco: $(BACKEND)/5_3_eco.odb
backend-tx: $(BACKEND)/5_4_tx.odb
backend-final: $(BACKEND)/6_final.odb
backend-gds: $(BACKEND)/6_final.gds
backend-fill: $(BACKEND)/$(TOP).gds
backend-picture: $(BACKEND)/$(TOP).png

# START
# The flow's build folder is only read.
$(BACKEND)/3_3_place.odb: $(OUT)/3_3_place.odb
	@mkdir -p $(BACKEND_LOGS)
	cp $(OUT)/3_3_place.odb $(OUT)/3_3_place.def $(BACKEND)/

# LAYOUT STAGES
define backend_stage
$(BACKEND)/$(1).odb: $(BACKEND)/$(3).odb flow/$(2).tcl $(BACKEND_INPUTS)
	@mkdir -p $(BACKEND_LOGS)
	@echo "back end: $(1)"
	@$$(call backend_layout,flow/$(2).tcl,$(1)) > $(BACKEND_LOGS)/$(1).log 2>&1 \
	  || (tail -20 $(BACKEND_LOGS)/$(1).log; exit 1)
	@cat $(BACKEND)/$(1).rpt
endef
$(eval $(call backend_stage,4_1_cts,cts,3_3_place))
$(eval $(call backend_stage,5_1_grt,global_route,4_1_cts))
$(eval $(call backend_stage,5_2_route,detail_route,5_1_grt))
$(eval $(call backend_stage,5_3_eco,eco,5_2_route))
$(eval $(call backend_stage,5_4_tx,tx_chains,5_3_eco))
$(eval $(call backend_stage,6_final,finish,5_4_tx))
$(BACKEND)/5_4_tx.odb: flow/tx_timing.tcl flow/parasitics.tcl

# GDS
# The LEF and GDS of every cell kind: standard cells, pads, bond pads and
# the SRAM.
BACKEND_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
BACKEND_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds \
  $(PLATFORM)/gds/bondpad_70x70.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

$(BACKEND)/6_final.gds: $(BACKEND)/6_final.odb flow/gds.py
	@echo "back end: gds"
	@$(call timed,gds) klayout -zz -r flow/gds.py -rd design=$(BACKEND)/6_final.def \
	  -rd lefs="$(BACKEND_LEFS)" -rd cells="$(BACKEND_GDS)" -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd out=$@ > $(BACKEND_LOGS)/gds.log 2>&1 || (tail -20 $(BACKEND_LOGS)/gds.log; exit 1)
	@tail -1 $(BACKEND_LOGS)/gds.log

# SEAL RING AND FILL
$(BACKEND)/$(TOP).gds: $(BACKEND)/6_final.gds flow/sealring_fill.sh flow/tile_fill.py
	@echo "back end: seal ring and fill"
	@$(call timed,sealring_fill) flow/sealring_fill.sh $< $@ $(BACKEND) \
	  > $(BACKEND_LOGS)/sealring_fill.log 2>&1 || (tail -20 $(BACKEND_LOGS)/sealring_fill.log; exit 1)
	@tail -3 $(BACKEND_LOGS)/sealring_fill.log

# DENSITY AND DRC
# The kit's deck on the sealed and filled GDS, with its density rules alone
# or in full. The deck runs one table in each worker, so each worker gets one
# thread. The first full runs leave the extra rules out (DRC_OPTIONS). Each
# run prints every rule that fires with its count of markers, and fails on
# any marker, on a worker that stopped or on a missing report.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_OPTIONS ?= --disable_extra_rules
drc_rules = python3 -c 'import collections, glob, sys, xml.etree.ElementTree as tree; \
  reports = glob.glob(sys.argv[1] + "/*.lyrdb"); reports or sys.exit("no report in " + sys.argv[1]); \
  counts = collections.Counter(item.findtext("category").strip("\x27") for report in reports \
    for item in tree.parse(report).getroot().iter("item")); \
  print("\n".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "no markers")'

define kit_drc
	@echo "back end: $(1)"
	@rm -rf $(BACKEND)/$(1) && mkdir -p $(BACKEND)/$(1)
	@$(call timed,$(1)) $(PYTHON_EXE) $(KIT_DRC) --path=$(abspath $(BACKEND)/$(TOP).gds) --topcell=$(TOP) \
	  --run_dir=$(abspath $(BACKEND)/$(1)) $(2) > $(BACKEND_LOGS)/$(1).log 2>&1; status=$$?; \
	  $(drc_rules) $(BACKEND)/$(1) > $(BACKEND)/$(1)/rules.txt; listed=$$?; cat $(BACKEND)/$(1)/rules.txt; \
	  test $$listed -eq 0 && ! grep -q "generated an exception" $(BACKEND_LOGS)/$(1).log && test $$status -eq 0
endef

backend-density: $(BACKEND)/$(TOP).gds
	$(call kit_drc,density,--density_only --density_thr=$(BACKEND_THREADS))

backend-drc: $(BACKEND)/$(TOP).gds
	$(call kit_drc,drc,--mp=$(BACKEND_THREADS) --density_thr=1 $(DRC_OPTIONS))

# PICTURE
$(BACKEND)/$(TOP).png: $(BACKEND)/6_final.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(BACKEND)/6_final.def) PICTURE_PNG=$(abspath $@) \
	  $(call timed,picture) openroad -exit -no_init flow/picture.tcl > $(BACKEND_LOGS)/picture.log 2>&1 \
	  || (tail -20 $(BACKEND_LOGS)/picture.log; exit 1)

# HAND-OFF VIEWS
# The views of a finished back end go to build/handoff/RUN. The back end's
# folder is only read, so no stage is rebuilt or awaited. Each corner's
# Liberty and SPEF come from a session with only that corner's libraries:
# with several read, the fast view takes some slow-corner figures. A
# driving cell in the constraints would enter every arc of the views, so it
# stops the target, and so does a constraint that names no object.
.PHONY: handoff
HANDOFF := build/handoff/$(RUN)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

handoff_timed = /usr/bin/time -a -o $(HANDOFF_LOGS)/times.txt -f "$(1) %e %M" $(BACKEND_PIN)
handoff_session = BACKEND_BUILD=$(abspath $(BACKEND)) HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_PART=$(1) \
  BACKEND_FUNC_SDC=$(abspath $(FUNC_SDC)) BACKEND_SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
  BACKEND_THREADS=$(BACKEND_THREADS) $(call handoff_timed,$(1)) laypnr -exit flow/handoff.tcl

handoff:
	@test -s $(BACKEND)/6_final.odb || (echo "handoff: $(BACKEND)/6_final.odb is missing"; exit 1)
	@test -s $(BACKEND)/$(TOP).gds || (echo "handoff: $(BACKEND)/$(TOP).gds is missing"; exit 1)
	@test $(BACKEND)/$(TOP).gds -nt $(BACKEND)/6_final.odb \
	  || (echo "handoff: $(BACKEND)/$(TOP).gds is older than 6_final.odb"; exit 1)
	@! grep -Hn '^[^#]*set_driving_cell' $(FUNC_SDC) constraints/common.sdc \
	  || (echo "handoff: the timing views need constraints without set_driving_cell"; exit 1)
	@mkdir -p $(HANDOFF) && rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) && rm -rf $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: gds"
	@$(call handoff_timed,gds) cp $(BACKEND)/$(TOP).gds $(HANDOFF)/$(TOP).gds
	@for part in layout $(HANDOFF_CORNERS); do \
	  echo "handoff: $$part"; \
	  $(call handoff_session,$$part) > $(HANDOFF_LOGS)/$$part.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$$part.log; exit 1; }; \
	  ! grep -H '^\[ERROR\|^Error\|^\[WARNING STA-.* not found' $(HANDOFF_LOGS)/$$part.log || exit 1; \
	  grep -h "^$$part setup" $(HANDOFF_LOGS)/$$part.log || true; \
	done
	@cd $(HANDOFF) && status=0; for view in $(HANDOFF_VIEWS); do \
	  if test -s $$view; then printf '%12d  %s\n' $$(stat -c %s $$view) $$view; \
	  else echo "handoff: $$view is missing or empty"; status=1; fi; \
	done; exit $$status
	@cat $(HANDOFF_LOGS)/times.txt

backend-clean:
	rm -rf $(BACKEND)
