# Settings of the speed grade's own make (GRADE = 1125)

ifeq ($(GRADE),1125)

empty :=
space := $(empty) $(empty)

# SLVT assignment by slack (grade/slvt.tcl)
# At placement the target leaves room for what the tree and routing take
# from the worst paths. After each later stage the target is the slack that
# the next stage must start from. The limit is the specification's 25% of
# instances, less a margin for the hold buffers that come after.
SLVT_PLACE_TARGET := 20
SLVT_CTS_TARGET   := 15
SLVT_ROUTE_TARGET := 5
SLVT_LIMIT_PCT    := 20
SLVT_ROUNDS       := 12

slvt_step = $(call run,slvt_$(1)) SLVT_STAGE=$(1) IN_DB=$(BUILD)/$(2)_before_slvt.odb OUT_DB=$(BUILD)/$(2).odb \
  SLVT_TARGET_PS=$(3) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) SLVT_ROUNDS=$(SLVT_ROUNDS) SLVT_REPORT=$(REPORTS)/slvt_$(1).txt \
  SPEF=$(4) $(OPENROAD) grade/slvt.tcl | tee $(LOGS)/$(2)_slvt.log

GRADE_PLACE_FILES    := $(space)grade/slvt.tcl
GRADE_PLACE_SETTINGS := $(space)slvt $(SLVT_PLACE_TARGET) $(SLVT_LIMIT_PCT) $(SLVT_ROUNDS)
GRADE_PLACE_STEP = mv $(BUILD)/6_detail_place.odb $(BUILD)/6_detail_place_before_slvt.odb && \
  $(call slvt_step,place,6_detail_place,$(SLVT_PLACE_TARGET),)

GRADE_CTS_FILES    := $(space)grade/slvt.tcl
GRADE_CTS_SETTINGS := $(space)slvt $(SLVT_CTS_TARGET)
GRADE_CTS_STEP = mv $(BUILD)/7_cts.odb $(BUILD)/7_cts_before_slvt.odb && \
  $(call slvt_step,cts,7_cts,$(SLVT_CTS_TARGET),)

GRADE_ROUTE_FILES    := $(space)grade/slvt.tcl
GRADE_ROUTE_SETTINGS := $(space)slvt $(SLVT_ROUTE_TARGET)
GRADE_ROUTE_STEP = mv $(BUILD)/8_route.odb $(BUILD)/8_route_before_slvt.odb && \
  $(call slvt_step,route,8_route,$(SLVT_ROUTE_TARGET),$(BUILD)/8_route.spef)

endif
