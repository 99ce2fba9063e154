# HAND-OFF
# The final databases are never prerequisites here, so that the hand-off cannot start a flow
# stage: a missing database stops it, and views older than their database are written again.
REVISION ?= base
HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_BLOCKS := ingress_pipe ingress_cluster
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SOURCES := 6_final.odb 6_final.spef 6_final.gds 6_final.v 6_final_power.v
PYTHON ?= python3

# Build folder of a block: build/ingress_pipe for the base, build/ingress_pipe_reduced for
# the reduced outline
handoff_source = $(abspath $(BUILD))/$(1)$(if $(filter base,$(2)),,_$(2))

# $(call handoff_session,BLOCK,MODE,VIEW,CORNER)
# The top reads the partition's Liberty from this revision's hand-off folder.
handoff_session = mkdir -p $(HANDOFF)/logs $(@D) && \
  FLOW_BLOCK=$(1) FLOW_OUT=$(call handoff_source,$(1),$(REVISION)) FLOW_SDC=$(CURDIR)/constraints/$(1)/$(2).sdc \
  FLOW_BUILD=$(abspath $(HANDOFF)) FLOW_VIEW_DIR=. FLOW_CACHE=$(abspath $(BUILD))/kit \
  HANDOFF_VIEW=$(3) HANDOFF_CORNER=$(4) HANDOFF_FILE=$(abspath $@) TIMING_VIEW=$(if $(4),1,0) \
  $(OPENROAD) flow/handoff.tcl > $(HANDOFF)/logs/$(notdir $@).log 2>&1 \
  || { tail -n 30 $(HANDOFF)/logs/$(notdir $@).log; echo "$@ failed, see $(HANDOFF)/logs/$(notdir $@).log"; exit 1; }

.PHONY: handoff handoff-views pins-test

handoff:
	@for block in $(HANDOFF_BLOCKS); do \
	  folder=$(abspath $(BUILD))/$${block}$(if $(filter base,$(REVISION)),,_$(REVISION)); \
	  for file in $(HANDOFF_SOURCES); do \
	    test -s $$folder/$$file || { echo "$$folder/$$file is missing: the $(REVISION) revision of $$block is not built"; exit 1; }; \
	  done; \
	  views=$(HANDOFF)/$$block; \
	  for file in $(HANDOFF_SOURCES); do \
	    if [ $$folder/$$file -nt $$views/sources.txt ]; then rm -rf $$views; break; fi; \
	  done; \
	  if [ ! -e $$views/sources.txt ]; then \
	    mkdir -p $$views; \
	    { echo "flow commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	      (cd $$folder && ls -lL --time-style=+%F_%T $(HANDOFF_SOURCES)); } > $$views/sources.txt; \
	  fi; \
	done
	@$(MAKE) --no-print-directory handoff-views
	@cd $(HANDOFF) && find . -path ./logs -prune -o -type f ! -name SHA256SUMS -print | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views of the $(REVISION) revision in $(HANDOFF):"
	@cd $(HANDOFF) && ls -l $(HANDOFF_BLOCKS)

# One rule set per block. Copies of the flow's own files come first, then the sessions.
define handoff_block
$(HANDOFF)/$(1)/$(1).gds:
	mkdir -p $$(@D) && cp $(call handoff_source,$(1),$(REVISION))/6_final.gds $$@.partial && mv $$@.partial $$@

$(HANDOFF)/$(1)/$(1).v:
	mkdir -p $$(@D) && cp $(call handoff_source,$(1),$(REVISION))/6_final.v $$@.partial && mv $$@.partial $$@

$(HANDOFF)/$(1)/$(1).pg.v:
	mkdir -p $$(@D) && cp $(call handoff_source,$(1),$(REVISION))/6_final_power.v $$@.partial && mv $$@.partial $$@

# The kit has one set of extraction rules, so the flow extracts once (nominal) and every
# timing corner reads that file.
$(HANDOFF)/$(1)/$(1).nominal.spef:
	mkdir -p $$(@D) && cp $(call handoff_source,$(1),$(REVISION))/6_final.spef $$@.partial && mv $$@.partial $$@

$(HANDOFF)/$(1)/$(1).lef:
	@$$(call handoff_session,$(1),func,lef,)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1).$(corner).lib): $(2)
	@$$(call handoff_session,$(1),func,lib,$$(subst .,,$$(suffix $$(basename $$@))))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc): $(2)
	@$$(call handoff_session,$(1),$$(subst .,,$$(suffix $$(basename $$@))),sdc,)

HANDOFF_VIEWS += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .pg.v .nominal.spef .lef \
  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
endef

HANDOFF_PIPE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ingress_pipe/ingress_pipe.$(corner).lib)
$(eval $(call handoff_block,ingress_pipe,))
$(eval $(call handoff_block,ingress_cluster,$(HANDOFF_PIPE_LIBS)))

# PIN COMPARISON
# Every revision other than the base carries the comparison of each level's pins with the
# base's, and its hand-off fails where a pin outside the north edge moved.
ifneq ($(REVISION),base)
define handoff_pins
$(HANDOFF)/$(1)/$(1).pins.txt:
	@$(PYTHON) scripts/compare_pins.py $(call handoff_source,$(1),base)/6_final.def \
	  $(call handoff_source,$(1),$(REVISION))/6_final.def > $$@.partial \
	  || { grep -E '^(note|FAIL|pin comparison)' $$@.partial | tail -n 20; echo "pins of $(1) moved, see $$@.partial"; exit 1; }
	@mv $$@.partial $$@

HANDOFF_VIEWS += $(HANDOFF)/$(1)/$(1).pins.txt
endef
$(foreach block,$(HANDOFF_BLOCKS),$(eval $(call handoff_pins,$(block))))
endif

handoff-views: $(HANDOFF_VIEWS)

# Each case names a base, a revision, the expected outcome (pass, fail for a moved pin, or
# error for an input that cannot be read) and a text that the output must hold.
PINS_CASES := tests/cases/pins_cases.txt
pins-test:
	@passed=0; failed=0; \
	while read base revision outcome expected; do \
	  case "$$base" in ''|'#'*) continue;; esac; \
	  output=$$($(PYTHON) scripts/compare_pins.py tests/cases/$$base tests/cases/$$revision 2>&1); \
	  status=$$?; \
	  case $$outcome in pass) want=0;; fail) want=1;; error) want=2;; *) want=unknown;; esac; \
	  if [ "$$status" = "$$want" ] && printf '%s\n' "$$output" | grep -qF -- "$$expected"; then \
	    passed=$$((passed + 1)); echo "PASS  $$revision: $$outcome"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$revision: expected $$outcome with '$$expected', exit $$status"; \
	    printf '%s\n' "$$output" | tail -n 5; \
	  fi; \
	done < $(PINS_CASES); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
