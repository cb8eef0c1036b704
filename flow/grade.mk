# Speed grades. GRADE is empty for the 1.19 GHz grade, whose work folders
# lie under build/, and 1g25 for the 1.25 GHz grade, under build/1g25/. A
# grade is a setting of the same flow and rules: its clocks and budgets stand
# in sdc/LEVEL_GRADE.sdc, which reads the level's own constraints, its flow
# settings in flow/grades/GRADE.mk, and its sign-off in
# signoff/LEVEL_GRADE.toml. A grade is implemented from the RTL of release
# 1.4.1: the frozen sources with the release patches applied to a copy.
GRADE ?=
GRADE_DIR = build$(if $(GRADE),/$(GRADE))
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
GRADE_SDC = $(if $(GRADE),sdc/$(1)_$(GRADE).sdc)
GRADE_SETTINGS = $(if $(GRADE),flow/grades/$(GRADE).mk)
GRADE_BUDGETS = $(if $(GRADE),sdc/partition_budgets_$(GRADE).tcl)
GRADE_SOURCES = build/acl_classifier_eco5/src
ifneq ($(GRADE),)
RTL_FILES := $(addprefix $(GRADE_SOURCES)/,$(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f))
endif
GRADE_FLOW = $(if $(GRADE),DESIGN_CONFIG=$(CURDIR)/flow/grades/$(GRADE).mk GRADE_LEVEL=$(1) \
	VERILOG_FILES='$(addprefix $(CURDIR)/,$(RTL_FILES))' PARTITION_VIEWS=$(CURDIR)/$(GRADE_DIR),\
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk)

# The grade places its spare clusters with the cells, for the reach that
# the spare reach table gives.
GRADE_PLACE_INPUTS = $(if $(GRADE),flow/grades/spares.tcl scripts/spare_sites.py scripts/spare_plan.py \
	flow/spare_eco/config.mk build/checks/spare_reach.json)

# the grade's spare registers are clocked and off the chains
GRADE_SCAN_SPARES = $(if $(GRADE),--clocked-spare 'spare_*_flop_*')
