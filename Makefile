BUILD ?= build/flow
RTL ?= $(sort $(wildcard rtl/*.sv))
export BUILD_DIR = $(BUILD)
export RTL_FILES = $(RTL)
export TMPDIR = /tmp

# settings files read by the stages' checksums, the last of them loaded by the scripts, and a folder of
# scripts that those settings add to stages, named after their stage
SETTINGS ?= flow/settings.tcl
export FLOW_SETTINGS = $(lastword $(SETTINGS))
HOOKS ?=
hooks = $(if $(HOOKS),$(sort $(wildcard $(addsuffix /$(1)_*.tcl,$(HOOKS)))))
# the stage whose database the finish stage streams
FINISH_FROM ?= eco
FINISH_INPUT ?= 5_eco.odb
OPENROAD = openroad -no_init -no_splash -exit
# files other than scripts that a build's tree stage reads, such as the spare build's planned cells
CTS_INPUTS ?=
# the folder of the build's constraints, func.sdc and shift.sdc
CONSTRAINTS ?= constraints
export FLOW_CONSTRAINTS = $(CONSTRAINTS)

# A stage runs again only when the content of one of its inputs, or of its own and earlier
# stages' settings, has changed. Dates are useless here because every checkout is new, and the
# build folder's name stays out of the sum so that a build folder can be renamed. The sixth argument, where
# given, is a build folder other than BUILD.
define stage
	@mkdir -p $(or $(6),$(BUILD))
	@sum=$$({ sha256sum $(3) | cut -d' ' -f1; grep -E '^set (kit|$(subst $(eval) ,|,$(4)))\(' $(SETTINGS); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(or $(6),$(BUILD))/$(2) ] && [ "$$sum" = "$$(cat $(or $(6),$(BUILD))/$(1).sha256 2>/dev/null)" ]; then \
		echo "$(1): unchanged"; \
	else \
		rm -f $(or $(6),$(BUILD))/$(1).sha256 $(or $(6),$(BUILD))/$(2); \
		echo "$(1): running, log in $(or $(6),$(BUILD))/$(1).log"; \
		$(5) > $(or $(6),$(BUILD))/$(1).log 2>&1 || { tail -n 30 $(or $(6),$(BUILD))/$(1).log; exit 1; }; \
		echo $$sum > $(or $(6),$(BUILD))/$(1).sha256; \
	fi
endef
.PHONY: synth floorplan pdn place cts route eco finish views check-floorplan check signoff

synth:
	$(call stage,synth,1_synth.v,$(RTL) flow/scripts/synth.tcl,synth,yosys -c flow/scripts/synth.tcl)

floorplan: synth
	$(call stage,floorplan,2_1_floorplan.odb,$(BUILD)/1_synth.v $(call hooks,floorplan) flow/scripts/floorplan.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,2_2_pdn.odb,$(BUILD)/2_1_floorplan.odb flow/scripts/pdn.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn,$(OPENROAD) flow/scripts/pdn.tcl)

place: pdn
	$(call stage,place,3_place.odb,$(BUILD)/2_2_pdn.odb $(call hooks,place) flow/scripts/place.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn place,$(OPENROAD) flow/scripts/place.tcl)

cts: place
	$(call stage,cts,4_cts.odb,$(BUILD)/3_place.odb $(call hooks,cts) $(CTS_INPUTS) flow/scripts/cts.tcl flow/scripts/open.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn place cts,$(OPENROAD) flow/scripts/cts.tcl)

route: cts
	$(call stage,route,5_route.odb,$(BUILD)/4_cts.odb $(call hooks,route) flow/scripts/route.tcl flow/scripts/open.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn place cts route,$(OPENROAD) flow/scripts/route.tcl)

eco: route
	$(call stage,eco,5_eco.odb,$(BUILD)/5_route.odb flow/scripts/extract.tcl $(call hooks,eco) flow/scripts/eco.tcl flow/scripts/open_routed.tcl flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn place cts route eco,{ $(OPENROAD) flow/scripts/extract.tcl && $(OPENROAD) flow/scripts/eco.tcl; })

finish: $(FINISH_FROM)
	$(call stage,finish,6_final.gds,$(BUILD)/$(FINISH_INPUT) flow/scripts/finish.tcl flow/scripts/stream.py flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn place cts route eco finish,FINISH_INPUT=$(BUILD)/$(FINISH_INPUT) $(OPENROAD) flow/scripts/finish.tcl)

# views in the build folder given as BUILD_DIR
VIEWS_COMMAND = { VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl && VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl && VIEW_MODE=func $(OPENROAD) flow/scripts/views_sdc.tcl && VIEW_MODE=shift $(OPENROAD) flow/scripts/views_sdc.tcl && klayout -zz -r flow/scripts/layout_picture.py -rd gds=$$BUILD_DIR/6_final.gds -rd picture=$$BUILD_DIR/views/fwd_engine.png; }

views: finish
	$(call stage,views,views/fwd_engine_fast.lib,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v $(BUILD)/6_final.gds flow/scripts/views.tcl flow/scripts/views_sdc.tcl flow/scripts/layout_picture.py $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc,synth floorplan pdn place cts route finish,$(VIEWS_COMMAND))

# the outline the floorplan check holds a build to: release 1.0's, or dense
CHECK_OUTLINE ?=

check-floorplan: place
	CHECK_OUTLINE=$(CHECK_OUTLINE) CHECK_DB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# global placement alone, for continuous integration: the placement stage's global placement and scan chains
.PHONY: gpl check-floorplan-gpl

gpl: pdn
	$(call stage,gpl,3_1_gpl.odb,$(BUILD)/2_2_pdn.odb flow/scripts/global_place.tcl flow/scripts/place.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc,synth floorplan pdn place,$(OPENROAD) flow/scripts/global_place.tcl)

check-floorplan-gpl: gpl
	CHECK_OUTLINE=$(CHECK_OUTLINE) CHECK_DB=$(BUILD)/3_1_gpl.odb CHECK_GLOBAL=1 $(OPENROAD) scripts/check_floorplan.tcl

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

# the sources of revision 1.1 in a folder of a build
define eco1_sources
	@rm -rf $(1)/src
	@mkdir -p $(1)/src
	@cp -r --parents rtl tb model tests/cases $(1)/src
	@for patch in $(sort $(wildcard eco/eco1-*.patch)); do patch -s -d $(1)/src -p1 < $$patch || exit 1; done
	@echo "$(1)/src patched with $(sort $(wildcard eco/eco1-*.patch))"
endef

eco1-src:
	$(call eco1_sources,$(ECO1))

eco1-synth: eco1-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL="$(ECO1_RTL)"

.PHONY: eco1 eco1-views signoff-eco1

# the ECO database, from the release 1.0 database and its extracted wires
eco1: finish eco1-synth
	$(call stage,eco1,6_final.odb,$(BUILD)/6_final.odb flow/scripts/eco1.sh flow/scripts/eco_picture.py flow/scripts/eco1.tcl flow/scripts/eco_place.tcl flow/scripts/eco_route.tcl flow/scripts/eco1_repair.tcl flow/scripts/eco1_check.tcl flow/scripts/open_routed.tcl flow/scripts/finish.tcl flow/scripts/stream.py flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc,finish eco1 route,BUILD_DIR=$(ECO1) ECO_BASE=$(BUILD) flow/scripts/eco1.sh,$(ECO1))

eco1-views: eco1
	$(call stage,views,views/fwd_engine_fast.lib,$(ECO1)/6_final.odb $(ECO1)/6_final.spef $(ECO1)/6_final.v $(ECO1)/6_final.gds flow/scripts/views.tcl flow/scripts/views_sdc.tcl flow/scripts/layout_picture.py $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc,finish,export BUILD_DIR=$(ECO1); $(VIEWS_COMMAND),$(ECO1))

# the ECO database's sign-off and the project's own checks on it
signoff-eco1: eco1-views
	SIGNOFF_NAME=fwd_engine_eco1 SIGNOFF_BUILD=$(ECO1) scripts/signoff.sh

# release 1.2: revision 1.1 laid out anew with the settings of the power and area recovery, in a build of its own.
# Its recovery stage resizes cells on the routed database, so the finish stage streams that stage's database.
LP = build/lp
LP_VARS = BUILD=$(LP) RTL="$(addprefix $(LP)/src/,$(RTL))" SETTINGS="flow/settings.tcl flow/lp/settings.tcl" \
	HOOKS=flow/lp FINISH_FROM=recover FINISH_INPUT=5_recover.odb

.PHONY: lp-src recover signoff-lp

# the recovery stage's driver, in the first folder of scripts
RECOVER = $(firstword $(HOOKS))/recover.sh

lp-src:
	$(call eco1_sources,$(LP))

# any stage of the recovery's build, as lp-STAGE
lp-%: lp-src
	@$(MAKE) --no-print-directory $* $(LP_VARS)

recover: eco
	$(call stage,recover,5_recover.odb,$(BUILD)/5_eco.odb $(RECOVER) $(call hooks,recover) flow/scripts/eco_place.tcl flow/scripts/eco_route.tcl flow/scripts/open_routed.tcl flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc,synth floorplan pdn place cts route eco recover,$(RECOVER))

# the recovery's sign-off, whose frozen boundary is release 1.0's floorplan, and the project's own checks on it
signoff-lp: floorplan lp-views
	SIGNOFF_NAME=fwd_engine_lp SIGNOFF_BUILD=$(LP) scripts/signoff.sh

# release 1.3: revision 1.1 with release 1.2's settings in a die a quarter smaller, in a build of its own. The dense
# settings load those of release 1.2 and its stage scripts, and add their own.
DENSE = build/dense
DENSE_VARS = BUILD=$(DENSE) RTL="$(addprefix $(DENSE)/src/,$(RTL))" \
	SETTINGS="flow/settings.tcl flow/lp/settings.tcl flow/dense/settings.tcl" HOOKS="flow/lp flow/dense" \
	FINISH_FROM=recover FINISH_INPUT=5_recover.odb CHECK_OUTLINE=dense

.PHONY: dense-src signoff-dense

dense-src:
	$(call eco1_sources,$(DENSE))

# any stage of the dense build, as dense-STAGE
dense-%: dense-src
	@$(MAKE) --no-print-directory $* $(DENSE_VARS)

# the dense build's sign-off, whose frozen ports and their order are release 1.0's floorplan's
signoff-dense: floorplan dense-views
	SIGNOFF_NAME=fwd_engine_dense SIGNOFF_BUILD=$(DENSE) scripts/signoff.sh

# release 1.4: revision 1.1 at the 900 MHz speed grade, core_clk at 1.111 ns, with release 1.2's settings in release
# 1.0's outline, in a build of its own. Its constraints are generated from its configuration (scripts/sdc.py).
FAST ?= build/fast
FAST_VARS = BUILD=$(FAST) RTL="$(addprefix $(FAST)/src/,$(RTL))" \
	SETTINGS="flow/settings.tcl flow/lp/settings.tcl flow/fast/settings.tcl" HOOKS="flow/lp flow/fast" \
	FINISH_FROM=recover FINISH_INPUT=5_recover.odb CONSTRAINTS=constraints/fast

.PHONY: fast-src signoff-fast

# revision 1.1's sources, then the speed grade's own patches on them
fast-src:
	$(call eco1_sources,$(FAST))
	@for patch in $(sort $(wildcard eco/fast-*.patch)); do patch -s -d $(FAST)/src -p1 < $$patch || exit 1; done
	@echo "$(FAST)/src patched with $(sort $(wildcard eco/fast-*.patch))"

# any stage of the fast build, as fast-STAGE
fast-%: fast-src
	@$(MAKE) --no-print-directory $* $(FAST_VARS)

# the fast build's sign-off, whose frozen ports, pins, their order and the outline are release 1.0's floorplan's
signoff-fast: floorplan fast-views
	SIGNOFF_NAME=fwd_engine_fast SIGNOFF_BUILD=$(FAST) scripts/signoff.sh

# release 1.5: release 1.4's build with planned groups of spare cells in its base layers, in a build of its own. The
# spare settings load those of release 1.4 and add the spare stage to the tree stage (specification, Spare cells).
SPARE ?= build/spare
SPARE_VARS = BUILD=$(SPARE) RTL="$(addprefix $(SPARE)/src/,$(RTL))" \
	SETTINGS="flow/settings.tcl flow/lp/settings.tcl flow/fast/settings.tcl flow/spare/settings.tcl" \
	HOOKS="flow/lp flow/fast flow/spare" FINISH_FROM=recover FINISH_INPUT=5_recover.odb CONSTRAINTS=constraints/fast \
	CTS_INPUTS="flow/spare/cells.txt flow/spare/ties.txt"

.PHONY: spare-src check-spares check-spares-gpl signoff-spare

# revision 1.1's sources with the speed grade's patches, as the fast build has them
spare-src:
	$(call eco1_sources,$(SPARE))
	@for patch in $(sort $(wildcard eco/fast-*.patch)); do patch -s -d $(SPARE)/src -p1 < $$patch || exit 1; done
	@echo "$(SPARE)/src patched with $(sort $(wildcard eco/fast-*.patch))"

# any stage of the spare build, as spare-STAGE
spare-%: spare-src
	@$(MAKE) --no-print-directory $* $(SPARE_VARS)

# the checks of the spare build's global placement read the sources that spare-gpl made, so that continuous integration
# can run them side by side without one removing the sources that the other reads
spare-check-floorplan-gpl spare-check-spares-gpl: spare-%:
	@$(MAKE) --no-print-directory $* $(SPARE_VARS)

# the spare cells of a database against their plan, and their list (SPARE_DB, SPARE_OUT)
SPARE_DB ?= $(SPARE)/6_final.odb
check-spares:
	CHECK_DB=$(SPARE_DB) CHECK_OUT=$(or $(SPARE_OUT),$(SPARE)/reports/spare_check.txt) $(OPENROAD) scripts/check_spares.tcl

# for continuous integration: the spare stage on the globally placed database, where no tree is built, then the spare
# check on its result and on copies of it with one fault each
check-spares-gpl: gpl
	SPARE_TRIAL_DB=$(BUILD)/3_1_gpl.odb SPARE_TRIAL_OUT=$(BUILD)/3_1_spares.odb $(OPENROAD) scripts/spare_trial.tcl > $(BUILD)/spare_trial.log 2>&1 \
		|| { tail -n 20 $(BUILD)/spare_trial.log; exit 1; }
	CHECK_DB=$(BUILD)/3_1_spares.odb CHECK_OUT=$(BUILD)/reports/spare_check_gpl.txt CHECK_TREE=0 $(OPENROAD) scripts/check_spares.tcl
	FAULT_DIR=$(BUILD)/faults tests/spares/faults.sh $(BUILD)/3_1_gpl.odb $(BUILD)/3_1_spares.odb 0

# the spare build's sign-off, whose frozen ports, pins, their order and the outline are release 1.0's floorplan's
signoff-spare: floorplan spare-views
	SIGNOFF_NAME=fwd_engine_spare SIGNOFF_BUILD=$(SPARE) scripts/signoff.sh

# release 1.6: functional ECO 2 (revision 1.2, STATUS.PROFILE_VALID) on release 1.5's final database by a change of
# metal alone, in a build of its own (specification, ECO 2). Revision 1.2's sources are revision 1.1's with the speed
# grade's and ECO 2's patches; their synthesis alone, with release 1.5's settings, is the reference netlist.
ECO2 ?= build/eco2
SPARE_SETTINGS = flow/settings.tcl flow/lp/settings.tcl flow/fast/settings.tcl flow/spare/settings.tcl
ECO2_VARS = BUILD=$(ECO2) RTL="$(addprefix $(ECO2)/src/,$(RTL))" SETTINGS="$(SPARE_SETTINGS)" CONSTRAINTS=constraints/fast

.PHONY: eco2-src eco2-synth

# revision 1.1's sources with the speed grade's patches, then ECO 2's
eco2-src:
	$(call eco1_sources,$(ECO2))
	@for patch in $(sort $(wildcard eco/fast-*.patch)) $(sort $(wildcard eco/eco2-*.patch)); do patch -s -d $(ECO2)/src -p1 < $$patch || exit 1; done
	@echo "$(ECO2)/src patched with $(sort $(wildcard eco/fast-*.patch)) $(sort $(wildcard eco/eco2-*.patch))"

eco2-synth: eco2-src
	@$(MAKE) --no-print-directory synth $(ECO2_VARS)

.PHONY: eco2-fix eco2-views signoff-eco2

# the fix on release 1.5's final database: connections, the windowed route of the nets that they touch, the final
# database, GDS and extraction, and timing in both modes
ECO2_SETTINGS = $(SPARE_SETTINGS) flow/eco2/settings.tcl
ECO2_ENV = BUILD_DIR=$(ECO2) FLOW_SETTINGS=flow/eco2/settings.tcl FLOW_CONSTRAINTS=constraints/fast
eco2-fix eco2-views: SETTINGS = $(ECO2_SETTINGS)
eco2-fix: spare-finish eco2-synth
	$(call stage,fix,6_final.odb,$(SPARE)/6_final.odb flow/eco2/settings.tcl flow/eco2/fix.sh flow/eco2/connect.tcl flow/eco2/route.tcl flow/eco2/check.tcl flow/eco2/picture.py flow/eco2/terms.py flow/eco2/base.sha256 flow/eco2/patch.txt flow/eco2/taken.txt flow/scripts/eco_route.tcl flow/scripts/eco_place.tcl flow/scripts/finish.tcl flow/scripts/stream.py flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl constraints/fast/func.sdc constraints/fast/shift.sdc,place route finish eco2,$(ECO2_ENV) ECO_BASE=$(SPARE) flow/eco2/fix.sh,$(ECO2))

eco2-views: eco2-fix
	$(call stage,views,views/fwd_engine_fast.lib,$(ECO2)/6_final.odb $(ECO2)/6_final.spef $(ECO2)/6_final.v $(ECO2)/6_final.gds flow/scripts/views.tcl flow/scripts/views_sdc.tcl flow/scripts/layout_picture.py constraints/fast/func.sdc constraints/fast/shift.sdc,finish,export $(ECO2_ENV); $(VIEWS_COMMAND),$(ECO2))

# the fix's sign-off, whose frozen start is release 1.5's final database, and the project's own checks on it
signoff-eco2: eco2-views
	SIGNOFF_NAME=fwd_engine_eco2 SIGNOFF_BUILD=$(ECO2) SIGNOFF_BASE=$(SPARE) scripts/signoff.sh

# release 1.7: functional ECO 3 (revision 1.3, the APB completion of a crossing kept to its own transfer) on release
# 1.6's final database by a change of metal alone, in a build of its own (specification, ECO 3). Revision 1.3's
# sources are revision 1.2's with ECO 3's patches, and their synthesis alone is the reference netlist.
ECO3 ?= build/eco3
ECO3_VARS = BUILD=$(ECO3) RTL="$(addprefix $(ECO3)/src/,$(RTL))" SETTINGS="$(SPARE_SETTINGS)" CONSTRAINTS=constraints/fast

.PHONY: eco3-src eco3-synth

# revision 1.2's sources, then ECO 3's
eco3-src:
	$(call eco1_sources,$(ECO3))
	@for patch in $(sort $(wildcard eco/fast-*.patch)) $(sort $(wildcard eco/eco2-*.patch)) $(sort $(wildcard eco/eco3-*.patch)); do patch -s -d $(ECO3)/src -p1 < $$patch || exit 1; done
	@echo "$(ECO3)/src patched with $(sort $(wildcard eco/fast-*.patch)) $(sort $(wildcard eco/eco2-*.patch)) $(sort $(wildcard eco/eco3-*.patch))"

eco3-synth: eco3-src
	@$(MAKE) --no-print-directory synth $(ECO3_VARS)

.PHONY: eco3-fix eco3-views signoff-eco3

# the fix on release 1.6's final database by ECO 2's stage script, with ECO 3's patch, taken list and term proof
ECO3_ENV = BUILD_DIR=$(ECO3) FLOW_SETTINGS=flow/eco2/settings.tcl FLOW_CONSTRAINTS=constraints/fast ECO=eco3 \
	ECO_BASE_TAKEN=flow/eco2/taken.txt
eco3-fix eco3-views: SETTINGS = $(ECO2_SETTINGS)
eco3-fix: eco2-fix eco3-synth
	$(call stage,fix,6_final.odb,$(ECO2)/6_final.odb flow/eco2/settings.tcl flow/eco2/fix.sh flow/eco2/connect.tcl flow/eco2/route.tcl flow/eco2/check.tcl flow/eco2/picture.py flow/eco2/terms.py flow/eco2/taken.txt flow/eco3/terms.py flow/eco3/base.sha256 flow/eco3/patch.txt flow/eco3/taken.txt flow/scripts/eco_route.tcl flow/scripts/eco_place.tcl flow/scripts/finish.tcl flow/scripts/stream.py flow/scripts/names.tcl flow/scripts/open.tcl flow/scripts/load.tcl constraints/fast/func.sdc constraints/fast/shift.sdc,place route finish eco2,$(ECO3_ENV) ECO_BASE=$(ECO2) flow/eco2/fix.sh,$(ECO3))

eco3-views: eco3-fix
	$(call stage,views,views/fwd_engine_fast.lib,$(ECO3)/6_final.odb $(ECO3)/6_final.spef $(ECO3)/6_final.v $(ECO3)/6_final.gds flow/scripts/views.tcl flow/scripts/views_sdc.tcl flow/scripts/layout_picture.py constraints/fast/func.sdc constraints/fast/shift.sdc,finish,export $(ECO3_ENV); $(VIEWS_COMMAND),$(ECO3))

# the fix's sign-off, whose frozen start is release 1.6's final database, and the project's own checks on it
signoff-eco3: eco3-views
	SIGNOFF_NAME=fwd_engine_eco3 SIGNOFF_BUILD=$(ECO3) SIGNOFF_BASE=$(ECO2) scripts/signoff.sh
