BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR = $(BUILD)
export RTL_FILES = $(RTL)
export TMPDIR = /tmp

SETTINGS = flow/settings.tcl
OPENROAD = openroad -no_init -no_splash -exit

# A stage runs again only when the content of one of its inputs, or of its own and earlier
# stages' settings, has changed. Dates are useless here because every checkout is new, and the
# build folder's name stays out of the sum so that a build folder can be renamed.
define stage
	@mkdir -p $(BUILD)
	@sum=$$({ sha256sum $(3) | cut -d' ' -f1; grep -E '^set (kit|$(subst $(eval) ,|,$(4)))\(' $(SETTINGS); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(BUILD)/$(2) ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): unchanged"; \
	else \
		rm -f $(BUILD)/$(1).sha256 $(BUILD)/$(2); \
		echo "$(1): running, log in $(BUILD)/$(1).log"; \
		$(5) > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; exit 1; }; \
		echo $$sum > $(BUILD)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan pdn place cts route eco finish views check-floorplan check signoff

synth:
	$(call stage,synth,1_synth.v,$(RTL) flow/scripts/synth.tcl,synth,yosys -c flow/scripts/synth.tcl)

floorplan: synth
	$(call stage,floorplan,2_1_floorplan.odb,$(BUILD)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,2_2_pdn.odb,$(BUILD)/2_1_floorplan.odb flow/scripts/pdn.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan pdn,$(OPENROAD) flow/scripts/pdn.tcl)

place: pdn
	$(call stage,place,3_place.odb,$(BUILD)/2_2_pdn.odb flow/scripts/place.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan pdn place,$(OPENROAD) flow/scripts/place.tcl)

cts: place
	$(call stage,cts,4_cts.odb,$(BUILD)/3_place.odb flow/scripts/cts.tcl flow/scripts/open.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan pdn place cts,$(OPENROAD) flow/scripts/cts.tcl)

route: cts
	$(call stage,route,5_route.odb,$(BUILD)/4_cts.odb flow/scripts/route.tcl flow/scripts/open.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan pdn place cts route,$(OPENROAD) flow/scripts/route.tcl)

eco: route
	$(call stage,eco,5_eco.odb,$(BUILD)/5_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan pdn place cts route eco,{ $(OPENROAD) flow/scripts/extract.tcl && $(OPENROAD) flow/scripts/eco.tcl; })

finish: eco
	$(call stage,finish,6_final.gds,$(BUILD)/5_eco.odb flow/scripts/finish.tcl flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl constraints/func.sdc,synth floorplan pdn place cts route eco finish,$(OPENROAD) flow/scripts/finish.tcl)

views: finish
	$(call stage,views,views/fwd_engine_fast.lib,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v $(BUILD)/6_final.gds flow/scripts/views.tcl flow/scripts/views_sdc.tcl flow/scripts/layout_picture.py constraints/func.sdc constraints/shift.sdc,synth floorplan pdn place cts route finish,{ VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl && VIEW_MODE=func $(OPENROAD) flow/scripts/views_sdc.tcl && VIEW_MODE=shift $(OPENROAD) flow/scripts/views_sdc.tcl && klayout -zz -r flow/scripts/layout_picture.py -rd gds=$(BUILD)/6_final.gds -rd picture=$(BUILD)/views/fwd_engine.png; })

check-floorplan: place
	CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the project's test command, run by continuous integration
check:
	scripts/check.sh

# every stage to the hand-off views, then the sign-off command and the project's own checks; takes hours
signoff: views
	scripts/signoff.sh

# ECO 1 on the release 1.0 database: the patched sources in a copy, their synthesis as the reference netlist
ECO1 = build/eco1
ECO1_RTL = $(addprefix $(ECO1)/src/,$(RTL))

.PHONY: eco1-src eco1-synth

eco1-src:
	@rm -rf $(ECO1)/src
	@mkdir -p $(ECO1)/src
	@cp -r --parents rtl tb model tests/cases $(ECO1)/src
	@for patch in $(sort $(wildcard eco/eco1-*.patch)); do patch -s -d $(ECO1)/src -p1 < $$patch || exit 1; done
	@echo "eco1-src: $(ECO1)/src patched with $(sort $(wildcard eco/eco1-*.patch))"

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL="$(ECO1_RTL)"
