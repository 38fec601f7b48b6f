# ==============================================================================
# Makefile
# Build of the clic macro from RTL to placement
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

OUT         := build/clic
KEYS        := $(OUT)/keys
LOGS        := $(OUT)/logs
RTL         ?= $(sort $(wildcard rtl/*.v))
THREADS     := 6
PLATFORM    := $(FLOW_HOME)/platforms/asap7
SDC_FILES   := $(wildcard constraints/*.sdc)
SETTINGS    := flow/settings.tcl flow/load.tcl
OPENROAD    := openroad -no_splash -no_init -threads $(THREADS) -exit

export TMPDIR := /tmp
export RTL

# Run one stage, log it and record its run time.
define run
	@mkdir -p $(LOGS) $(OUT)/reports
	@echo "---- $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# ---------------------------------------------------------------- targets

.PHONY: all synth floorplan place ci-flow gate check-floorplan clean FORCE

all: place

synth: $(OUT)/synth.v

floorplan: $(OUT)/6_scan_swap.odb

place: $(OUT)/reports/timing.rpt

ci-flow: $(OUT)/gate.ok $(OUT)/check_global.ok

gate: $(OUT)/gate.ok

check-floorplan: $(OUT)/check_detail.ok

clean:
	rm -rf $(OUT)

# ---------------------------------------------------------------- libraries

LIB_GZ := $(wildcard $(foreach vt,R L SL,$(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib.gz))

$(OUT)/lib/.done:
	@mkdir -p $(OUT)/lib
	for lib in $(LIB_GZ); do gunzip -c $$lib > $(OUT)/lib/$$(basename $$lib .gz); done
	cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(OUT)/lib/
	touch $@

# ---------------------------------------------------------------- synthesis

$(KEYS)/synth.key: FORCE
	@flow/stamp.sh $@ $(RTL) flow/synth.tcl flow/settings.tcl

$(OUT)/synth.v: $(KEYS)/synth.key $(OUT)/lib/.done
	$(call run,synth,yosys -c flow/synth.tcl)

# ---------------------------------------------------------------- physical stages

# Each stage keys on its script, the settings and the hash of its input.
$(KEYS)/1_floorplan.key: $(OUT)/synth.v FORCE
	@flow/stamp.sh $@ $< flow/floorplan.tcl $(SETTINGS)

$(KEYS)/2_macros.key: $(OUT)/1_floorplan.odb FORCE
	@flow/stamp.sh $@ $< flow/macros.tcl $(SETTINGS)

$(KEYS)/3_pins.key: $(OUT)/2_macros.odb FORCE
	@flow/stamp.sh $@ $< flow/pins.tcl $(SETTINGS)

$(KEYS)/4_taps.key: $(OUT)/3_pins.odb FORCE
	@flow/stamp.sh $@ $< flow/taps.tcl $(SETTINGS)

$(KEYS)/5_pdn.key: $(OUT)/4_taps.odb FORCE
	@flow/stamp.sh $@ $< flow/pdn.tcl $(SETTINGS)

$(KEYS)/6_scan_swap.key: $(OUT)/5_pdn.odb FORCE
	@flow/stamp.sh $@ $< flow/scan_swap.tcl $(SETTINGS)

$(KEYS)/7_global_place.key: $(OUT)/6_scan_swap.odb FORCE
	@flow/stamp.sh $@ $< flow/global_place.tcl $(SETTINGS)

$(KEYS)/8_scan_stitch.key: $(OUT)/7_global_place.odb FORCE
	@flow/stamp.sh $@ $< flow/scan_stitch.tcl $(SETTINGS)

$(KEYS)/9_repair.key: $(OUT)/8_scan_stitch.odb FORCE
	@flow/stamp.sh $@ $< flow/repair.tcl $(SETTINGS) $(SDC_FILES)

$(KEYS)/10_detail_place.key: $(OUT)/9_repair.odb FORCE
	@flow/stamp.sh $@ $< flow/detail_place.tcl $(SETTINGS) $(SDC_FILES)

$(KEYS)/report.key: $(OUT)/10_detail_place.odb FORCE
	@flow/stamp.sh $@ $< flow/report.tcl flow/layout_image.py $(SETTINGS) $(SDC_FILES)

STAGES := 1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan_swap \
          7_global_place 8_scan_stitch 9_repair 10_detail_place

$(foreach stage,$(STAGES),$(eval $(OUT)/$(stage).odb: $(KEYS)/$(stage).key))

$(OUT)/%.odb:
	$(call run,$*,$(OPENROAD) flow/$(subst $(firstword $(subst _, ,$*))_,,$*).tcl)

$(OUT)/reports/timing.rpt: $(KEYS)/report.key
	$(call run,report,$(OPENROAD) flow/report.tcl)
	$(call run,image,klayout -b -r flow/layout_image.py \
		-rd def_file=$(OUT)/10_detail_place.def -rd png_file=$(OUT)/reports/placed.png)

# ---------------------------------------------------------------- checks

$(KEYS)/gate.key: $(OUT)/8_scan_stitch.odb FORCE
	@flow/stamp.sh $@ $< flow/gate.tcl $(SETTINGS) $(SDC_FILES)

$(OUT)/gate.ok: $(KEYS)/gate.key
	@rm -f $@
	$(call run,gate,$(OPENROAD) flow/gate.tcl)
	@touch $@

$(KEYS)/check_global.key: $(OUT)/6_scan_swap.odb $(OUT)/8_scan_stitch.odb FORCE
	@flow/stamp.sh $@ $(OUT)/6_scan_swap.odb $(OUT)/8_scan_stitch.odb scripts/check_floorplan.tcl $(SETTINGS)

$(OUT)/check_global.ok: $(KEYS)/check_global.key
	@rm -f $@
	$(call run,check_global,PLACED_DB=$(OUT)/8_scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@touch $@

$(KEYS)/check_detail.key: $(OUT)/6_scan_swap.odb $(OUT)/10_detail_place.odb FORCE
	@flow/stamp.sh $@ $(OUT)/6_scan_swap.odb $(OUT)/10_detail_place.odb scripts/check_floorplan.tcl $(SETTINGS)

$(OUT)/check_detail.ok: $(KEYS)/check_detail.key
	@rm -f $@
	$(call run,check_detail,PLACED_DB=$(OUT)/10_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@touch $@

FORCE:

# ---------------------------------------------------------------- continuous integration

# The README's test command. Each step's verdict is printed on one line and
# counted, so a failure anywhere fails the run with the tally.
CI_JOBS := 8

.PHONY: ci ci-model ci-signoff ci-early

ci:
	@passed=0; failed=0; \
	for step in ci-model ci-signoff ci-flow ci-early; do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "ci: $$step passed"; passed=$$((passed + 1)); \
		else \
			echo "ci: $$step FAILED"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-signoff:
	signoff run signoff/clic.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff-ci

ci-early: $(OUT)/8_scan_stitch.odb
	signoff run signoff/clic.toml --early $(OUT)/8_scan_stitch.odb --out build/signoff-early-ci
