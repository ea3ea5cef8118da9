# hand-off views
VIEWS := $(BUILD)/views
VIEW_CELL := $(VIEW_CELL_$(LEVEL))
ifeq ($(VIEW_CELL),)
$(error no hand-off cell name for level $(LEVEL))
endif
VIEW_OTHER_CELLS := $(filter-out $(VIEW_CELL),$(foreach level,$(LEVELS),$(VIEW_CELL_$(level))))
VIEWS_PYTHON := $(or $(PYTHON_EXE),python3)
VIEWS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_CORNER_NAMES = $(foreach corner,$(CLOCK_CORNERS),$(word 1,$(subst :, ,$(corner))))
VIEWS_CELL_CORNERS = $(foreach corner,$(CLOCK_CORNERS),$(word 2,$(subst :, ,$(corner))))
VIEWS_MODE_NAMES = $(foreach mode,$(CLOCK_MODES),$(word 1,$(subst :, ,$(mode))))
VIEWS_FILES = $(foreach type,gds v lef,$(VIEWS)/$(VIEW_CELL).$(type)) \
	$(foreach name,mbist.svf mbist_chain3.svf ir.rpt em.rpt,$(VIEWS)/$(VIEW_CELL)_$(name)) \
	$(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS)/$(VIEW_CELL)_$(name).spef $(VIEWS)/$(VIEW_CELL)_$(name).lib) \
	$(foreach name,$(VIEWS_MODE_NAMES),$(VIEWS)/$(VIEW_CELL)_$(name).sdc)

# the sign-off run's files that the views are taken from
VIEWS_SIGNOFF = $(SIGNOFF_FULL)/report.json $(foreach corner,$(VIEWS_CELL_CORNERS),$(SIGNOFF_FULL)/parasitics/$(corner).spef) \
	$(foreach rail,VDD VSS,$(SIGNOFF_FULL)/ir/$(rail).voltage.csv $(SIGNOFF_FULL)/ir/$(rail).current.csv $(SIGNOFF_FULL)/ir/$(rail).log)

# The sessions read a copy of the routed DEF that carries the cell's name, so that the netlist, the
# abstract and the mode SDCs are written with it.
VIEWS_DEF = $(VIEWS)/work/$(VIEW_CELL).def

# one OpenROAD session: name, then the settings
views_session = { env VIEWS_DIR=$(VIEWS) VIEWS_SESSION=$(1) VIEWS_CELL=$(VIEW_CELL) VIEWS_LEFS="$(FLOW_LEFS)" VIEWS_DEF=$(VIEWS_DEF) $(2) \
	timeout 3600 openroad -exit -no_init -no_splash -threads 1 scripts/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
	|| { echo "views: session $(1) failed, see $(VIEWS)/logs/$(1).log"; tail -n 5 $(VIEWS)/logs/$(1).log; false; }; }

views_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(word 2,$(1)).lib $(VIEWS_SRAM)_$(word 3,$(1)).lib

# data and clock transitions of the models' tables, the data ones in two sessions per corner
VIEWS_GRID_PARTS := 0.01+0.1+0.25 0.5+1.0+2.0
VIEWS_TRANSITIONS = $(subst +, ,$(VIEWS_GRID_PARTS))

# Each corner gets sessions of its own, since with several loaded the timing model mixes them.
# The first times the outputs flat at their table loads, and at slow also writes the netlist and
# the abstract. The others write the corner's models over the grid of transitions.
views_corner = VIEWS_CORNER=$(word 1,$(1)) VIEWS_LIBS="$(call views_libs,$(1))" VIEWS_SPEF=$(VIEWS)/$(VIEW_CELL)_$(word 1,$(1)).spef \
	VIEWS_SDC=constraints/spc_func.sdc VIEWS_TRANSITIONS="$(VIEWS_TRANSITIONS)"

views_model = $(if $(filter loads,$(word 4,$(1))), \
	$(call views_session,$(word 1,$(1)),$(call views_corner,$(1)) \
	  VIEWS_OUTPUTS="annotation loads$(if $(filter slow,$(word 1,$(1))), netlist lef)"), \
	$(call views_session,$(word 1,$(1))_$(firstword $(subst +, ,$(word 4,$(1)))),$(call views_corner,$(1)) \
	  VIEWS_OUTPUTS=grid VIEWS_DATA_TRANSITIONS="$(subst +, ,$(word 4,$(1)))"))

VIEWS_MODELS = $(foreach corner,$(CLOCK_CORNERS),$(corner):loads $(foreach part,$(VIEWS_GRID_PARTS),$(corner):$(part)))

views_tables = python3 scripts/model_tables.py --cell $(VIEW_CELL) --corner $(1) --work $(VIEWS)/work \
	--transitions "$(VIEWS_TRANSITIONS)" --out $(VIEWS)/$(VIEW_CELL)_$(1).lib

# modes are written against the slow corner and its parasitics
views_mode = $(call views_session,$(word 1,$(1)),VIEWS_MODE=$(word 1,$(1)) VIEWS_SDC=$(word 2,$(1)) \
	VIEWS_LIBS="$(call views_libs,$(subst :, ,$(firstword $(CLOCK_CORNERS))))" \
	VIEWS_SPEF=$(VIEWS)/$(VIEW_CELL)_$(firstword $(VIEWS_CORNER_NAMES)).spef VIEWS_OUTPUTS=sdc)

# a session for each entry, all in parallel, and the batch fails if any of them fails
views_batch = ( pids=; $(foreach entry,$(2),$(call $(1),$(subst :, ,$(entry))) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status )

# The sign-off run scales each corner's capacitance in its SPEF header (C_UNIT 1.12 PF at slow,
# 0.88 PF at fast), so the files are copied as they are, but for the design name, and a reader
# must honour that unit.
views_spef = python3 scripts/view_names.py spef --source $(SIGNOFF_FULL)/parasitics/$(word 2,$(1)).spef \
	--cell $(VIEW_CELL) --out $(VIEWS)/$(VIEW_CELL)_$(word 1,$(1)).spef

views_check_names = $(VIEWS_PYTHON) scripts/view_names.py check --views $(1) --cell $(VIEW_CELL) --others "$(VIEW_OTHER_CELLS)" \
	--corners "$(VIEWS_CORNER_NAMES)" --modes "$(VIEWS_MODE_NAMES)"

# supply EM limit: 70% of the derated limit, which is half the LEF's DC limit
VIEWS_LIMITS := signoff/$(LEVEL).limits.toml

views_run = rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs $(VIEWS)/work \
	&& python3 scripts/handoff_reports.py --run $(SIGNOFF_FULL) --layout $(FINAL_DEF) --em-table $(OWN)/supply_em.tsv \
	  --limits $(VIEWS_LIMITS) --em-limit-pct 35 --cell $(VIEW_CELL) \
	  --ir-out $(VIEWS)/$(VIEW_CELL)_ir.rpt --em-out $(VIEWS)/$(VIEW_CELL)_em.rpt \
	&& $(VIEWS_PYTHON) scripts/view_names.py gds --source $(FINAL_GDS) --cell $(VIEW_CELL) --out $(VIEWS)/$(VIEW_CELL).gds \
	&& python3 scripts/view_names.py def --source $(FINAL_DEF) --cell $(VIEW_CELL) --out $(VIEWS_DEF) \
	&& cp tests/cases/mbist.svf $(VIEWS)/$(VIEW_CELL)_mbist.svf \
	&& cp tests/cases/mbist_chain3.svf $(VIEWS)/$(VIEW_CELL)_mbist_chain3.svf \
	$(foreach corner,$(CLOCK_CORNERS),&& $(call views_spef,$(subst :, ,$(corner)))) \
	&& $(call views_batch,views_model,$(VIEWS_MODELS)) \
	&& grep -h '^spef\|^loads' $(foreach name,$(VIEWS_CORNER_NAMES),$(VIEWS)/logs/$(name).log) \
	$(foreach name,$(VIEWS_CORNER_NAMES),&& $(call views_tables,$(name))) \
	&& $(call views_batch,views_mode,$(CLOCK_MODES)) \
	&& $(call views_session,check,VIEWS_OUTPUTS=check VIEWS_CORNERS="$(VIEWS_CORNER_NAMES)" VIEWS_MODES="$(VIEWS_MODE_NAMES)" \
	  VIEWS_ROOT=$(CURDIR)) \
	&& grep -h '^lef\|^liberty\|^sdc\|^views' $(VIEWS)/logs/check.log \
	&& ! grep -h 'WARNING\|ERROR' $(VIEWS)/logs/check.log \
	&& $(call views_check_names,$(VIEWS))

.PHONY: views
views: $(STAMPS)/views

$(STAMPS)/views: final-layout $(STAMPS)/signoff-full $(STAMPS)/supply-em FORCE
	$(call stage,$(views_run),$(FINAL_DEF) $(FINAL_GDS) $(SDC) $(VIEWS_SIGNOFF) $(OWN)/supply_em.tsv tests/cases/mbist.svf tests/cases/mbist_chain3.svf \
	  $(VIEWS_LIMITS) scripts/views.tcl scripts/views.mk scripts/handoff_reports.py scripts/model_tables.py scripts/view_names.py, \
	  $(VIEWS_FILES))

# The names are read back from broken copies of the views, which must fail. The copies stay out
# of the hand-off folder, because they carry the other level's name.
VIEWS_BAD := $(BUILD)/views_bad

.PHONY: views-bad
views-bad: $(STAMPS)/views-bad

$(STAMPS)/views-bad: $(STAMPS)/views FORCE
	$(call stage,$(VIEWS_PYTHON) scripts/view_names.py bad --views $(VIEWS) --cell $(VIEW_CELL) --others "$(VIEW_OTHER_CELLS)" \
	  --corners "$(VIEWS_CORNER_NAMES)" --modes "$(VIEWS_MODE_NAMES)" --out $(VIEWS_BAD), \
	  $(VIEWS_FILES) scripts/view_names.py scripts/views.mk,$(VIEWS_BAD)/summary.txt)

# each corner's Liberty model against flat timing of the routed block, on the corner's SPEF, at a
# light load with ideal edges, at a heavy load with a slow data edge, and the same with a slower
# clock edge
VIEWS_POINTS := light heavy edge

views_timing_env = env TIMING_CORNER=$(word 1,$(1)) TIMING_POINT=$(2) TIMING_DIR=$(VIEWS)/timing TIMING_PENDING=signoff/pending \
	TIMING_KEY=$(LEVEL)/liberty-model

views_timing_log = $(VIEWS)/timing/$(1)_$(word 1,$(2))_$(3).log

views_timing_point = $(call views_timing_env,$(1),$(2)) TIMING_SIDE=flat TIMING_LEFS="$(FLOW_LEFS)" \
	TIMING_LIBS="$(call views_libs,$(1))" TIMING_DEF=$(FINAL_DEF) TIMING_SPEF=$(VIEWS)/$(VIEW_CELL)_$(word 1,$(1)).spef \
	timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/views_timing.tcl \
	> $(call views_timing_log,flat,$(1),$(2)) 2>&1 \
	&& $(call views_timing_env,$(1),$(2)) TIMING_SIDE=model \
	TIMING_LEFS="$(firstword $(FLOW_LEFS)) $(VIEWS)/$(VIEW_CELL).lef" TIMING_NETLIST=$(VIEWS)/$(VIEW_CELL).v \
	TIMING_CELL=$(VIEW_CELL) TIMING_MODEL=$(VIEWS)/$(VIEW_CELL)_$(word 1,$(1)).lib \
	timeout 1800 openroad -exit -no_init -no_splash -threads 1 scripts/views_timing.tcl \
	> $(call views_timing_log,model,$(1),$(2)) 2>&1; \
	point=$$?; grep -h '^flat .*worst' $(call views_timing_log,flat,$(1),$(2)); \
	grep -h '^PASS\|^OPEN\|^FAIL [a-z]* [a-z]*:\|setup:\|hold:' $(call views_timing_log,model,$(1),$(2)) \
	|| tail -n 5 $(call views_timing_log,flat,$(1),$(2)); [ $$point = 0 ] || status=1;

# every point runs, and the corner fails if any of them fails
views_timing_corner = { status=0; $(foreach point,$(VIEWS_POINTS),$(call views_timing_point,$(1),$(point))) exit $$status; }

.PHONY: views-timing
views-timing: $(STAMPS)/views-timing

$(STAMPS)/views-timing: $(STAMPS)/views FORCE
	$(call stage,rm -rf $(VIEWS)/timing && mkdir -p $(VIEWS)/timing \
	  && $(call views_batch,views_timing_corner,$(CLOCK_CORNERS)), \
	  $(VIEWS_FILES) $(PENDING) scripts/views_timing.tcl scripts/views.mk, \
	  $(foreach name,$(VIEWS_CORNER_NAMES),$(foreach point,$(VIEWS_POINTS),$(VIEWS)/timing/flat_$(name)_$(point).tsv)))
