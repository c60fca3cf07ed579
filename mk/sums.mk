# Stages are rebuilt when their sources change in content, not in date, so a
# fresh checkout beside a kept build folder rebuilds only what changed. Each
# stage depends on a sum file that is rewritten only when a source differs.
# $(call content_sum,SUM_FILE,SOURCES)

.PHONY: always
always:

define content_sum
$(1): always
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new || (rm -f $$@.new; exit 1)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A file that holds one make variable's value and is rewritten only when the
# value changes, so that a stage whose sum covers it reruns when the choice
# does. $(call choice_file,FILE,VALUE)
define choice_file
$(1): always
	@mkdir -p $$(dir $$@)
	@echo $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
