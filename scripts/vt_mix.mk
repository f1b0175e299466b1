VT_MIX_OUT = $(BUILD)/vt-mix
VT_MIX_ROOT ?= $(LAYOUT_BUILD)/results/asap7
VT_MIX_TIMEOUT ?= 600
VT_MIX_LIBS = $(call view_libs,SS)

# stage databases of each build in flow order, under the level's results folder
VT_MIX_LEVEL_1.2-slice = rop_slice
VT_MIX_TITLE_1.2-slice = Slice of release 1.2
VT_MIX_STAGES_1.2-slice = base/2_floorplan base/3_place base/4_cts base/5_1_grt base/5_2_route base/6_final eco2/6_final

VT_MIX_LEVEL_1.4-slice = rop_slice
VT_MIX_TITLE_1.4-slice = Slice of release 1.4
VT_MIX_STAGES_1.4-slice = r14/2_floorplan r14/3_place r14/4_cts r14/5_1_grt r14/5_2_route r14/5_4_hold_func \
  r14/5_4_hold_shift r14/6_1_fill r14s/6_final

VT_MIX_LEVEL_1.3-top = dione_rop
VT_MIX_TITLE_1.3-top = Top of release 1.3
VT_MIX_STAGES_1.3-top = r13/2_floorplan r13/3_place r13/4_cts r13/5_1_grt r13/5_2_route r13/5_4_hold_func \
  r13/6_1_fill r13s/6_final

VT_MIX_LEVEL_1.4-top = dione_rop
VT_MIX_TITLE_1.4-top = Top of release 1.4
VT_MIX_STAGES_1.4-top = r14/2_floorplan r14/3_place r14/4_cts r14/5_1_grt r14/5_2_route r14/5_4_hold_func \
  r14/5_4_hold_shift r14/6_1_fill r14s/6_final

# A speed grade is laid out by the method of 1.4 under its own variant names
# (g11 and g11s). Give VT_MIX_GRADES=g11 once its databases are written.
define vt_mix_grade
VT_MIX_LEVEL_$(1)-slice = rop_slice
VT_MIX_TITLE_$(1)-slice = Slice of grade $(1)
VT_MIX_STAGES_$(1)-slice = $(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_4_hold_func 5_4_hold_shift 6_1_fill,$(1)/$(stage)) \
  $(1)s/6_final
VT_MIX_LEVEL_$(1)-top = dione_rop
VT_MIX_TITLE_$(1)-top = Top of grade $(1)
VT_MIX_STAGES_$(1)-top = $$(VT_MIX_STAGES_$(1)-slice)
endef

VT_MIX_GRADES ?=
$(foreach grade,$(VT_MIX_GRADES),$(eval $(call vt_mix_grade,$(grade))))
VT_MIX_BUILDS ?= 1.2-slice 1.4-slice 1.3-top 1.4-top $(foreach grade,$(VT_MIX_GRADES),$(grade)-slice $(grade)-top)

vt-mix: $(addprefix vt-mix-,$(VT_MIX_BUILDS))

# Every listing is written again on each call, because a database may have
# been rebuilt by another run since the last one.
vt-mix-%:
	@test -n "$(VT_MIX_STAGES_$*)" || { echo "VT MIX FAIL $*: no stage databases for this build"; exit 1; }
	@rm -rf $(VT_MIX_OUT)/$*
	@mkdir -p $(VT_MIX_OUT)/$*
	@python3 scripts/vt_mix.py --name $* --level $(VT_MIX_LEVEL_$*) --title '$(VT_MIX_TITLE_$*) ($(VT_MIX_LEVEL_$*))' \
	  --databases --router '$(OPENROAD_EXE)' --work $(VT_MIX_OUT)/$* --libs '$(VT_MIX_LIBS)' --timeout $(VT_MIX_TIMEOUT) \
	  --out $(VT_MIX_OUT)/$*.rst $(foreach stage,$(VT_MIX_STAGES_$*),$(VT_MIX_ROOT)/$(VT_MIX_LEVEL_$*)/$(stage).odb) \
	  > $(VT_MIX_OUT)/$*.txt 2>&1; status=$$?; cat $(VT_MIX_OUT)/$*.txt; exit $$status

# Each case file holds an expect line and then the script's arguments, one
# a line, relative to the case folder. Cases named clean pass, the rest fail.
VT_MIX_CASES = tests/cases/vt_mix

vt-mix-cases:
	@mkdir -p $(VT_MIX_OUT)/cases
	@for case in $(VT_MIX_CASES)/*.case; do \
	  name=$$(basename $$case .case); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: no expect line"; exit 1; }; \
	  log=$(abspath $(VT_MIX_OUT))/cases/$$name.txt; \
	  (cd $(VT_MIX_CASES) && python3 $(CURDIR)/scripts/vt_mix.py --level rop_slice --title $$name --router '$(OPENROAD_EXE)' \
	    --work $(abspath $(VT_MIX_OUT))/cases/$$name $$(sed 1d $$name.case)) > $$log 2>&1; status=$$?; \
	  grep -q -E "$$expect" $$log || { cat $$log; echo "$$name: no line matches '$$expect'"; exit 1; }; \
	  case $$name in clean*) test $$status -eq 0;; *) test $$status -ne 0;; esac \
	    || { cat $$log; echo "$$name: exit $$status"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -E "$$expect" $$log | sed 's/^ *//')"; \
	done

.PHONY: vt-mix vt-mix-cases
