# Iligan-LDV: test, implementation and sign-off
SIGNOFF_CONFIG = signoff/ldv_top.toml
PLACED = build/ldv_top/placed.odb
JOBS ?= 8

.PHONY: test test-release test-grade function source place early check cases signoff final views \
        own-checks proofs clean place-175 early-175 function-175 final-175 pin-file views-175 own-checks-175

# The test command of CI: the release's checks and the grade's placement
# and benches side by side
test:
	$(MAKE) -j 2 test-release test-grade

test-release: function place early check

test-grade: place-175 early-175 function-175

# Sources of both builds: rtl/, model/, tb/ and tests/ with the word
# counters' patch applied (eco/release_1.2.patch, which the locked bench
# and host case take as they are), and the 175 MHz grade's bench made from
# the patched bench by eco/bench_175.patch. The patched bench reads its
# cases from build/eco1/source/tests/cases, so the copy stands there. Files
# whose content is unchanged keep their dates, so that make does not
# synthesize again.
SOURCE = build/eco1/source
source:
	rm -rf build/eco1/patched
	mkdir -p build/eco1/patched $(SOURCE)
	cp -r rtl model tb tests build/eco1/patched/
	patch -d build/eco1/patched -p1 --forward --no-backup-if-mismatch < eco/release_1.2.patch
	patch -s -d build/eco1/patched/tb -o ldv_tb_175.v ldv_tb.v < eco/bench_175.patch
	rsync -r --checksum --delete build/eco1/patched/ $(SOURCE)/

function: source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/function

place: source
	$(MAKE) -C flow place NUM_CORES=$(JOBS)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(JOBS) --out build/signoff/early

check: place
	$(MAKE) -C flow check

# The 175 MHz grade: the same sources through its own flow variant
GRADE_CONFIG = signoff/ldv_top_175.toml
GRADE_PLACED = build/ldv_top_175/placed.odb
place-175: source
	$(MAKE) -C flow place-175 NUM_CORES=$(JOBS)

early-175: place-175
	signoff run $(GRADE_CONFIG) --early $(GRADE_PLACED) -j $(JOBS) --out build/signoff/early_175

# The grade's bench at 5.714 ns and the locked bench at 7.142 ns on its RTL
function-175: source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/function_175_bench

final-175: source
	$(MAKE) -C flow final-175 NUM_CORES=$(JOBS)

# The pins of both builds, as the 140 MHz final database has them
pin-file: final
	ODB=$(RESULTS)/6_final.odb OUT=flow/ldv_top.pins.tcl openroad -no_init -exit scripts/pin_file.tcl

# Test cases, generated from the reference model
cases:
	python3 tests/gen_cases.py

# Every stage to GDS, then the whole sign-off run and our own checks
RESULTS = build/flow/results/ihp-sg13g2/ldv_top/eco
FINAL_NETLIST = build/ldv_top/final.v

# The 140 MHz build and the 175 MHz grade are signed off side by side, and
# each run writes its figures to runs/signoff.csv (--record). The grade's
# run reads the 140 MHz routed database as its frozen start. The own checks
# run whatever the sign-off runs give, and the target fails if any of them
# does.
signoff: final views final-175 views-175
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record --out build/signoff/ldv_top > build/signoff_ldv_top.log 2>&1 & \
	release_140=$$!; \
	signoff run $(GRADE_CONFIG) -j $(JOBS) --record --out build/signoff/ldv_top_175 > build/signoff_ldv_top_175.log 2>&1 & \
	grade_175=$$!; \
	wait $$release_140 || status=1; \
	wait $$grade_175 || status=1; \
	tail -3 build/signoff_ldv_top.log build/signoff_ldv_top_175.log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-175 || status=1; \
	exit $$status

# The routed database and its ECO, which writes the final database and GDS
final: source
	$(MAKE) -C flow eco NUM_CORES=$(JOBS)

# Hand-off views from the final database. The sign-off run compares the
# committed LEF and Liberty in views/ with these.
views: final
	scripts/views/write_views.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds build/views

$(FINAL_NETLIST): $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	ODB=$< OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl

# Own checks of one layout: the results folder, its sign-off run, its views,
# a folder for the tables, and the stem of its mode constraints in flow/
# (ldv_top, or ldv_top_175 for the grade)
define own_checks
	scripts/scan_shift_check.sh $(4)/final.v
	scripts/reset_x_check.sh $(4)/final.v
	klayout -b -r scripts/tm2_check.py -rd gds_file=$(1)/6_final.gds
	ODB=$(1)/6_final.odb SDC=flow/$(5).func.sdc TABLE=$(4)/acc_paths.rst \
	SPEF=$(2)/parasitics/slow_1p08V_125C.spef \
	openroad -no_init -threads 4 -exit scripts/acc_paths.tcl
	python3 scripts/latency.py $(2)
	ODB=$(1)/6_final.odb openroad -no_init -threads 4 -exit scripts/sram_nets.tcl
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	    ODB=$(1)/6_final.odb SDC=flow/$(5).func.sdc CORNER=$${corner%%:*} \
	    SPEF=$(2)/parasitics/$${corner#*:}.spef \
	    openroad -no_init -threads 4 -exit scripts/sram_lead.tcl || exit 1; \
	done
	ODB=$(1)/6_final.odb SPEF=$(2)/parasitics/slow_1p08V_125C.spef \
	CORE_PERIOD=$$(sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' flow/$(5).func.sdc) \
	openroad -no_init -threads 2 -exit scripts/sram_inputs.tcl
	rm -f $(4)/port_slacks.txt
	for mode in func shift; do \
	    for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	        ODB=$(1)/6_final.odb CORNER=$${corner%%:*} MODE=$$mode \
	        SPEF=$(2)/parasitics/$${corner#*:}.spef \
	        SDCS="view=$(3)/ldv_top.$$mode.sdc flow=flow/$(5).$$mode.sdc" \
	        openroad -no_init -threads 2 -exit scripts/views/port_slacks.tcl >> $(4)/port_slacks.txt \
	            || { cat $(4)/port_slacks.txt; exit 1; }; \
	    done; \
	done
	cat $(4)/port_slacks.txt
endef

own-checks: $(FINAL_NETLIST)
	$(MAKE) -C flow check
	$(call own_checks,$(RESULTS),build/signoff/ldv_top,build/views,build/ldv_top,ldv_top)

# The 175 MHz grade: views and own checks of its final database, with the
# grade's mode constraints. The floorplan and scan targets are judged on the
# grade's own placement and flow settings.
GRADE_RESULTS = build/flow/results/ihp-sg13g2/ldv_top/eco175
GRADE_NETLIST = build/ldv_top_175/final.v

views-175: final-175
	SDC_STEM=ldv_top_175 scripts/views/write_views.sh $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.gds build/views_175

$(GRADE_NETLIST): $(GRADE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	ODB=$< OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl

own-checks-175: $(GRADE_NETLIST)
	$(MAKE) -C flow check-placed CHECK_CONFIG=$(abspath flow/config_175.mk) CHECK_VARIANT=g175
	$(call own_checks,$(GRADE_RESULTS),build/signoff/ldv_top_175,build/views_175,build/ldv_top_175,ldv_top_175)
	ODB=$(GRADE_RESULTS)/6_final.odb SDC=flow/ldv_top_175.func.sdc \
	SPEF=build/signoff/ldv_top_175/parasitics/slow_1p08V_125C.spef \
	openroad -no_init -threads 2 -exit scripts/reset_arrival.tcl

# Proofs in formal/, outside CI: the surviving mutants and the hold of the
# request words, on the RTL that both builds take
proofs: source
	formal/run.sh $(abspath build/formal) $(abspath $(SOURCE)/rtl)

clean:
	rm -rf build/flow build/ldv_top build/ldv_top_175 build/eco1 build/signoff build/formal
