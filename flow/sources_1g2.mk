.PHONY: 1g2-sources prove-1g2-stream-out

# SPEED GRADE SOURCES
# The speed grade's RTL is a copy of revision 2's with the patch of
# eco/1g2 applied. Its bench is revision 2's.
SPEED_GRADE_PATCH = eco/1g2/rtl.patch

$(eval $(call stamp,1g2_sources,$(wildcard rtl/*.sv) tb/romblon_tb.sv $(ECO1_PATCHES) $(SPEED_GRADE_PATCH)))

$(SPEED_GRADE)/sources.done: $(STAMPS)/1g2_sources.sha $(ECO1)/sources.done
	rm -rf $(SPEED_GRADE)/rtl
	mkdir -p $(SPEED_GRADE)
	cp -r $(ECO1)/rtl $(SPEED_GRADE)/rtl
	patch -s -d $(SPEED_GRADE) -p1 --no-backup-if-mismatch < $(SPEED_GRADE_PATCH)
	touch $@

1g2-sources: $(SPEED_GRADE)/sources.done

# OUTPUT BUFFER PROOF
# Revision 2's stream_out, renamed, and the speed grade's in one miter,
# proved equal at every output by k-induction. sby exits with an error on
# a failed or undecided proof, and the status file is read as well.
SPEED_GRADE_PROOF = $(SPEED_GRADE)/proof

$(SPEED_GRADE_PROOF)/stream_out.pass: $(SPEED_GRADE)/sources.done scripts/stream_out_miter.sv
	rm -rf $(SPEED_GRADE_PROOF)
	mkdir -p $(SPEED_GRADE_PROOF)
	sed 's/^module stream_out /module stream_out_revision2 /' $(ECO1)/rtl/stream_out.sv > $(SPEED_GRADE_PROOF)/stream_out_revision2.sv
	grep -q '^module stream_out_revision2 ' $(SPEED_GRADE_PROOF)/stream_out_revision2.sv
	printf '%s\n' \
	  '[options]' 'mode prove' 'depth 8' '' \
	  '[engines]' 'smtbmc z3' '' \
	  '[script]' 'read_slang stream_out_revision2.sv stream_out.sv stream_out_miter.sv --top stream_out_miter' \
	  'prep -top stream_out_miter' '' \
	  '[files]' stream_out_revision2.sv $(CURDIR)/$(SPEED_GRADE)/rtl/stream_out.sv $(CURDIR)/scripts/stream_out_miter.sv \
	  > $(SPEED_GRADE_PROOF)/stream_out.sby
	cd $(SPEED_GRADE_PROOF) && sby -f stream_out.sby
	grep -q '^PASS' $(SPEED_GRADE_PROOF)/stream_out/status
	touch $@

prove-1g2-stream-out: $(SPEED_GRADE_PROOF)/stream_out.pass
