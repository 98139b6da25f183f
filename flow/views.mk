# ============================================================================
# views.mk                       hand-off views of the routed block
# ============================================================================

VIEWS_HOME    = $(FLOW_BUILD)/views
VIEWS_DIR     = $(VIEWS_HOME)
VIEWS_DESIGN  = io_home_agent
VIEWS_THREADS ?= 2
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA      = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)

VIEWS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk

# $(call views_setting,NAME): a setting of the flow's platform, in the shell
views_setting = $$($(VIEWS_ORFS) print-$(1) | sed -n 's/^$(1): //p')

# Liberty of each sign-off corner, macros included
VIEWS_LIBS_ss = $(call views_setting,SLOW_LIB_FILES)
VIEWS_LIBS_tt = $(call views_setting,TC_NLDM_LIB_FILES) $(call views_setting,MACRO_LIBS)
VIEWS_LIBS_ff = $(call views_setting,FAST_LIB_FILES)

VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DESIGN=$(VIEWS_DESIGN) \
  PLATFORM_DIR=$(call views_setting,PLATFORM_DIR)

# $(call views_step,NAME,COMMAND): one session, its log kept and its
# result lines shown
define views_step
@echo "views: $(1)"
@$(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 || \
  { tail -n 20 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed, log in $(VIEWS_DIR)/logs/$(1).log"; exit 1; }
@grep '^views:' $(VIEWS_DIR)/logs/$(1).log
endef

# $(call views_timing,CORNER): the Liberty model of one corner
views_timing = $(call views_step,timing_$(1),$(VIEWS_ENV) VIEWS_CORNER=$(1) \
  VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_ODB=$(abspath $(FLOW_BUILD))/6_final.odb \
  VIEWS_SPEF=$(abspath $(VIEWS_DIR))/$(VIEWS_DESIGN).spef \
  VIEWS_SDC=$(CURDIR)/constraints/io_home_agent.sdc $(VIEWS_OPENROAD) flow/views_timing.tcl)

# Read-back sessions, one command each
VIEWS_CHECK_lef = $(VIEWS_ENV) VIEWS_TECH_LEF=$(call views_setting,TECH_LEF) \
  $(VIEWS_OPENROAD) flow/views_lef.tcl
VIEWS_CHECK_gds = $(VIEWS_PYTHON) -c "$$VIEWS_GDS_CHECK" $(VIEWS_DIR)/$(VIEWS_DESIGN).gds \
  $(VIEWS_DIR)/$(VIEWS_DESIGN).lef $(call views_setting,TECH_LEF) \
  $(call views_setting,PLATFORM_DIR)/KLayout/asap7.lyt $(VIEWS_DIR)/work/reserved_tracks.txt
VIEWS_CHECK_netlist = $(VIEWS_ENV) VIEWS_LEFS="$(call views_setting,TECH_LEF) \
  $(call views_setting,SC_LEF) $(call views_setting,ADDITIONAL_LEFS)" $(VIEWS_OPENROAD) flow/views_netlist.tcl
VIEWS_CHECK_model = $(VIEWS_ENV) VIEWS_CORNERS="ss tt ff" $(VIEWS_STA) flow/views_model.tcl

# $(call views_sta,MODE,CORNER): netlist, SPEF and SDC in OpenSTA
views_sta = $(VIEWS_ENV) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(VIEWS_LIBS_$(2))" \
  VIEWS_SDC=$(abspath $(VIEWS_DIR))/$(VIEWS_DESIGN)_$(1).sdc $(VIEWS_STA) flow/views_sta.tcl

# Each view is read by the tool that will use it, and a view that cannot
# be read stops the target.
define views_checks
$(call views_step,check_lef,$(VIEWS_CHECK_lef))
$(call views_step,check_gds,$(VIEWS_CHECK_gds))
$(call views_step,check_netlist,$(VIEWS_CHECK_netlist))
$(call views_step,check_model,$(VIEWS_CHECK_model))
$(call views_step,check_func_ss,$(call views_sta,func,ss))
$(call views_step,check_func_tt,$(call views_sta,func,tt))
$(call views_step,check_func_ff,$(call views_sta,func,ff))
$(call views_step,check_shift_ss,$(call views_sta,shift,ss))
$(call views_step,check_shift_ff,$(call views_sta,shift,ff))
@echo "views: every view in $(VIEWS_DIR) was written and read back"
endef

.PHONY: views views-check

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The views are made from the routed database as it stands and never start
# the flow, so a stale or missing database is reported, not rebuilt.
views:
	@for file in 6_final.odb 6_final.gds; do \
	  test -f $(FLOW_BUILD)/$$file || { echo "views: no $(FLOW_BUILD)/$$file (make gds)"; exit 1; }; \
	done
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_DIR)/logs
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS_DIR)/$(VIEWS_DESIGN).gds
	cp constraints/io_home_agent.sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc
	cp constraints/io_home_agent_shift.sdc $(VIEWS_DIR)/$(VIEWS_DESIGN)_shift.sdc
	$(call views_step,layout,$(VIEWS_ENV) VIEWS_ODB=$(abspath $(FLOW_BUILD))/6_final.odb \
	  VIEWS_RCX=$(call views_setting,RCX_RULES) $(VIEWS_OPENROAD) flow/views_layout.tcl)
	$(call views_timing,ss)
	$(call views_timing,tt)
	$(call views_timing,ff)
	$(views_checks)

# ----------------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------------

views-check:
	$(views_checks)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case links the written views into a folder of its own, damages one
# of them and runs the read-back that must catch it. A case passes only if
# that session fails and its log names the fault.
VIEWS_CASES = $(VIEWS_HOME)_cases

# $(call views_case,NAME,CHECK,DAMAGE,PATTERN)
define views_case
@test -f $(VIEWS_HOME)/$(VIEWS_DESIGN).lef || { echo "views: no views in $(VIEWS_HOME) (make views)"; exit 1; }
@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
@for file in $(abspath $(VIEWS_HOME))/*.* $(abspath $(VIEWS_HOME))/work/*; do \
  ln -s $$file $(VIEWS_DIR)/$${file#$(abspath $(VIEWS_HOME))/}; done
@$(3)
@$(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "views case $(1): the read-back passed a bad input"; exit 1; fi; \
  if ! grep -Eq '$(4)' $(VIEWS_DIR)/logs/$(1).log; then \
    tail -n 20 $(VIEWS_DIR)/logs/$(1).log; echo "views case $(1): nothing matches '$(4)' (exit $$status)"; exit 1; \
  fi; \
  echo "views case $(1): failed as it must (exit $$status)"
endef

# $(call views_replace,FILE,COMMAND): the case's copy of a view, made by a
# filter from the good one
views_replace = rm $(VIEWS_DIR)/$(1) && $(2) $(VIEWS_HOME)/$(1) > $(VIEWS_DIR)/$(1)

.PHONY: views-check-bad views-case-obstruction views-case-pin views-case-model \
  views-case-spef views-case-supply views-case-shift-port views-case-shift-delay

views-check-bad: views-case-obstruction views-case-pin views-case-model views-case-spef views-case-supply \
  views-case-shift-port views-case-shift-delay
	@echo "views-check-bad: every read-back failed on its bad input"

# An obstruction over the first two reserved M7 tracks and over the
# first north pin
views-case-obstruction: VIEWS_DIR = $(VIEWS_CASES)/obstruction
views-case-obstruction:
	$(call views_case,obstruction,$(VIEWS_CHECK_gds),\
	  $(call views_replace,$(VIEWS_DESIGN).lef,sed -e '/^    LAYER M7 ;/a\      RECT 0.000 1.000 0.500 2.000 ;' \
	    -e '/^    LAYER M5 ;/a\      RECT 0.900 137.700 1.200 137.970 ;'),\
	  M7: [0-9]+ reserved tracks under an obstruction)
	@grep -Eq 'M5: [0-9]+ pin shapes under an obstruction' $(VIEWS_DIR)/logs/obstruction.log || \
	  { echo "views case obstruction: the covered pin was not reported"; exit 1; }

# The abstract without its clk pin
views-case-pin: VIEWS_DIR = $(VIEWS_CASES)/pin
views-case-pin:
	$(call views_case,pin,$(VIEWS_CHECK_lef),\
	  $(call views_replace,$(VIEWS_DESIGN).lef,sed -e '/^  PIN clk$$/$(comma)/^  END clk$$/d'),\
	  2368 of 2369 ports on a pin)

# The slow model delivered as the fast one, as a session with every corner
# loaded would make it
views-case-model: VIEWS_DIR = $(VIEWS_CASES)/model
views-case-model:
	$(call views_case,model,$(VIEWS_CHECK_model),\
	  rm $(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.lib && sed -e 's/$(VIEWS_DESIGN)_ss/$(VIEWS_DESIGN)_ff/' \
	    $(VIEWS_HOME)/$(VIEWS_DESIGN)_ss.lib > $(VIEWS_DIR)/$(VIEWS_DESIGN)_ff.lib,\
	  the ff model is not faster)

# The SPEF without its first net
views-case-spef: VIEWS_DIR = $(VIEWS_CASES)/spef
views-case-spef:
	$(call views_case,spef,$(call views_sta,func,ss),\
	  $(call views_replace,$(VIEWS_DESIGN).spef,awk '/^\*D_NET/ && !cut { skip = 1 } !skip; skip && /^\*END/ { skip = 0; cut = 1 }'),\
	  [1-9][0-9]* loaded drivers without full parasitics)

# The shift constraints with scan_en held at its port, so that the flops
# behind the clock gates have no clock
views-case-shift-port: VIEWS_DIR = $(VIEWS_CASES)/shift_port
views-case-shift-port:
	$(call views_case,shift_port,$(call views_sta,shift,ss),\
	  $(call views_replace,$(VIEWS_DESIGN)_shift.sdc,sed -f tests/cases/views_shift_port_case.sed),\
	  FAIL shift ss: unexplained unconstrained endpoints: [1-9][0-9]*)

# The shift constraints without the input delay of scan_in[15]
views-case-shift-delay: VIEWS_DIR = $(VIEWS_CASES)/shift_delay
views-case-shift-delay:
	$(call views_case,shift_delay,$(call views_sta,shift,ss),\
	  $(call views_replace,$(VIEWS_DESIGN)_shift.sdc,sed -f tests/cases/views_shift_no_input_delay.sed),\
	  FAIL shift ss: unexplained unconstrained endpoints: 1$(comma) first \{apb_prdata\[7\])

# One cell's VSS pin tied to VDD in the supply netlist
views-case-supply: VIEWS_DIR = $(VIEWS_CASES)/supply
views-case-supply:
	$(call views_case,supply,$(VIEWS_CHECK_netlist),\
	  $(call views_replace,$(VIEWS_DESIGN)_pg.v,sed -e '0$(comma)/\.VSS(VSS)/s//.VSS(VDD)/'),\
	  1 off VDD and VSS)

comma := ,

# The layout against its abstract, in KLayout: every drawn shape lies
# under an obstruction or a pin, the pins and their names are the same in
# both, no pin lies under an obstruction, and the reserved tracks carry
# neither an obstruction nor a drawn shape.
define VIEWS_GDS_CHECK
import re, sys
import klayout.db as db

gds_path, lef_path, tech_lef, layer_file, tracks_path = sys.argv[1:6]
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]
abstract = db.Layout()
abstract.read(lef_path, options)
macro = abstract.cell(top.name)
if macro is None:
    sys.exit("views: the LEF has no macro " + top.name)
scale = db.ICplxTrans(abstract.dbu / layout.dbu)
mapping = dict(re.findall(r"'(\w+(?:\.PIN|\.LABEL)?) : (\d+/\d+)'", open(layer_file).read()))
failures = []

def lef_index(name):
    return abstract.find_layer(name)

def lef_region(name):
    index = lef_index(name)
    if index is None:
        return db.Region()
    return db.Region(macro.begin_shapes_rec(index)).transformed(scale)

def lef_labels(name):
    index = lef_index(name)
    if index is None:
        return set()
    return {shape.text_string for shape in macro.shapes(index).each() if shape.is_text()}

def gds_index(name):
    number, datatype = mapping[name].split("/")
    return layout.find_layer(int(number), int(datatype))

# Drawn shapes of the whole hierarchy, pins and labels of the top cell
def gds_region(name, flat=True):
    index = gds_index(name)
    if index is None:
        return db.Region()
    if flat:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.shapes(index))

def gds_labels(name):
    index = gds_index(name)
    if index is None:
        return set()
    return {shape.text_string for shape in top.shapes(index).each() if shape.is_text()}

outline = lef_region("OUTLINE").bbox()
die = gds_region("DIEAREA").bbox()
if outline != die:
    failures.append("outline %s differs from the GDS die %s" % (outline, die))

layout_names = set()
abstract_names = set()
for number in range(1, 10):
    metal = "M%d" % number
    obstruction = lef_region(metal + ".OBS")
    pins = lef_region(metal + ".PIN")
    uncovered = gds_region(metal) - obstruction - pins
    mismatch = pins ^ gds_region(metal + ".PIN", flat=False)
    covered = pins & obstruction
    if not uncovered.is_empty():
        failures.append("%s: %d drawn shapes outside the obstructions and pins, within %s um"
                        % (metal, uncovered.count(), uncovered.bbox().to_dtype(layout.dbu)))
    if not mismatch.is_empty():
        failures.append("%s: LEF and GDS pins differ within %s um"
                        % (metal, mismatch.bbox().to_dtype(layout.dbu)))
    if not covered.is_empty():
        failures.append("%s: %d pin shapes under an obstruction" % (metal, covered.count()))
    layout_names |= gds_labels(metal + ".LABEL")
    abstract_names |= lef_labels(metal + ".LABEL")
    print("views: GDS %s: %d obstruction and %d pin shapes, %d drawn shapes outside them"
          % (metal, obstruction.count(), pins.count(), uncovered.count()))

if layout_names != abstract_names:
    failures.append("pin names differ: %d only in the LEF, %d only in the GDS"
                    % (len(abstract_names - layout_names), len(layout_names - abstract_names)))

# Reserved tracks as written by the layout step, in database units
reserved = {}
per_unit = 0.001 / layout.dbu
for line in open(tracks_path):
    metal, direction, width, centre = line.split()
    low = round((int(centre) - int(width) / 2) * per_unit)
    high = round((int(centre) + int(width) / 2) * per_unit)
    if direction == "HORIZONTAL":
        box = db.Box(die.left, low, die.right, high)
    else:
        box = db.Box(low, die.bottom, high, die.top)
    reserved.setdefault(metal, db.Region()).insert(box)
for metal, tracks in sorted(reserved.items()):
    closed = tracks & lef_region(metal + ".OBS")
    used = tracks & gds_region(metal)
    if not closed.is_empty():
        failures.append("%s: %d reserved tracks under an obstruction" % (metal, closed.count()))
    if not used.is_empty():
        failures.append("%s: %d drawn shapes on reserved tracks" % (metal, used.count()))
    print("views: GDS reserved %s tracks: %d, %d under an obstruction, %d drawn shapes on them"
          % (metal, tracks.count(), closed.count(), used.count()))

print("views: GDS %s, outline %s um, %d pin names" % (top.name, die.to_dtype(layout.dbu), len(abstract_names)))
for failure in failures:
    print("views: FAIL " + failure)
sys.exit(1 if failures else 0)
endef
export VIEWS_GDS_CHECK
