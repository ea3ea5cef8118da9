# hand-off views
VIEWS := build/views
VIEWS_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
VIEWS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_CORNER_NAMES = $(foreach corner,$(CLOCK_CORNERS),$(word 1,$(subst :, ,$(corner))))
VIEWS_MODE_NAMES = $(foreach mode,$(CLOCK_MODES),$(word 1,$(subst :, ,$(mode))))
VIEWS_FILES = $(VIEWS)/spc.gds $(VIEWS)/spc.v $(VIEWS)/spc.lef \
	$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS)/spc_$(name).spef $(VIEWS)/spc_$(name).lib) \
	$(foreach name,$(VIEWS_MODE_NAMES),$(VIEWS)/spc_$(name).sdc)

# one OpenROAD session: name, then the settings
views_session = { env VIEWS_DIR=$(VIEWS) VIEWS_LEFS="$(FLOW_LEFS)" VIEWS_DEF=$(FINAL_DEF) $(2) \
	timeout 3600 openroad -exit -no_init -no_splash -threads 1 scripts/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
	|| { echo "views: session $(1) failed, see $(VIEWS)/logs/$(1).log"; tail -n 5 $(VIEWS)/logs/$(1).log; false; }; }

views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(word 2,$(1)).lib $(VIEWS_SRAM)_$(word 3,$(1)).lib

# Each corner gets a session of its own, since with several loaded the timing model mixes them.
# The slow session also writes the netlist and the abstract.
views_corner = $(call views_session,$(word 1,$(1)),VIEWS_CORNER=$(word 1,$(1)) VIEWS_LIBS="$(call views_libs,$(1))" \
	VIEWS_RULES=$(VIEWS_RULES) VIEWS_SDC=constraints/spc_func.sdc \
	VIEWS_OUTPUTS="spef liberty$(if $(filter slow,$(word 1,$(1))), netlist lef)")

# modes are written against the slow corner and its extraction
views_mode = $(call views_session,$(word 1,$(1)),VIEWS_MODE=$(word 1,$(1)) VIEWS_SDC=$(word 2,$(1)) \
	VIEWS_LIBS="$(call views_libs,$(subst :, ,$(firstword $(CLOCK_CORNERS))))" \
	VIEWS_SPEF=$(VIEWS)/spc_$(firstword $(VIEWS_CORNER_NAMES)).spef VIEWS_OUTPUTS=sdc)

# a session for each entry, all in parallel, and the batch fails if any of them fails
views_batch = ( pids=; $(foreach entry,$(2),$(call $(1),$(subst :, ,$(entry))) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status )

views_run = rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs && cp $(FINAL_GDS) $(VIEWS)/spc.gds \
	&& $(call views_batch,views_corner,$(CLOCK_CORNERS)) \
	&& $(call views_batch,views_mode,$(CLOCK_MODES)) \
	&& $(call views_session,check,VIEWS_OUTPUTS=check VIEWS_CORNERS="$(VIEWS_CORNER_NAMES)" VIEWS_MODES="$(VIEWS_MODE_NAMES)") \
	&& grep -h '^lef\|^liberty\|^views' $(VIEWS)/logs/check.log

.PHONY: views
views: $(STAMPS)/views

$(STAMPS)/views: final-layout FORCE
	$(call stage,$(views_run),$(FINAL_DEF) $(FINAL_GDS) $(SDC) scripts/views.tcl scripts/views.mk,$(VIEWS_FILES))

# each corner's Liberty model against flat timing of the routed block, in a session of each
views_timing_corner = { env TIMING_CORNER=$(word 1,$(1)) TIMING_DIR=$(VIEWS)/timing TIMING_PENDING=signoff/pending \
	TIMING_SIDE=flat TIMING_LEFS="$(FLOW_LEFS)" TIMING_LIBS="$(call views_libs,$(1))" TIMING_DEF=$(FINAL_DEF) \
	TIMING_SPEF=$(VIEWS)/spc_$(word 1,$(1)).spef \
	timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/views_timing.tcl \
	> $(VIEWS)/timing/flat_$(word 1,$(1)).log 2>&1 \
	&& env TIMING_CORNER=$(word 1,$(1)) TIMING_DIR=$(VIEWS)/timing TIMING_PENDING=signoff/pending TIMING_SIDE=model \
	TIMING_LEFS="$(firstword $(FLOW_LEFS)) $(VIEWS)/spc.lef" TIMING_NETLIST=$(VIEWS)/spc.v \
	TIMING_MODEL=$(VIEWS)/spc_$(word 1,$(1)).lib \
	timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/views_timing.tcl \
	> $(VIEWS)/timing/model_$(word 1,$(1)).log 2>&1; \
	status=$$?; grep -h '^PASS\|^OPEN\|^FAIL [a-z]*:\|setup:\|hold:' $(VIEWS)/timing/model_$(word 1,$(1)).log \
	|| tail -n 5 $(VIEWS)/timing/flat_$(word 1,$(1)).log; exit $$status; }

.PHONY: views-timing
views-timing: $(STAMPS)/views-timing

$(STAMPS)/views-timing: $(STAMPS)/views FORCE
	$(call stage,rm -rf $(VIEWS)/timing && mkdir -p $(VIEWS)/timing \
	  && $(call views_batch,views_timing_corner,$(CLOCK_CORNERS)), \
	  $(VIEWS_FILES) $(PENDING) scripts/views_timing.tcl scripts/views.mk,$(VIEWS)/timing/model_slow.log)
