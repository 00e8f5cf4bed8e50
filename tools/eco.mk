# Synthesis of an ECO's patched RTL

# The patched RTL of an ECO, with the frozen script, as the reference for
# its equivalence
$(ECO_NETLIST): tools/synth_top.tcl constraints/fsync_top.func.sdc $(SYNTH_SCRIPTS) $(eco_dir)/copy.done
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	set -o pipefail; THREADS=$(THREADS) /usr/bin/time -f "%e s wall, %M kB peak" -o $(@D)/time.txt \
	  gatesyn $< $(@D) constraints/fsync_top.func.sdc $(ECO_RTL_FILES) 2>&1 | tee $(@D)/synth.log
	cat $(@D)/summary.txt $(@D)/time.txt
