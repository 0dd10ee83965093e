# Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 3.2
# Each is rebuilt from its release commit, exported into a folder of its own under $(BUILD)/releases,
# with that commit's make file, sign-off configuration and build folder. The sign-off command compares
# the locked limits only in the project's own root, so in these folders its lock check has nothing to
# compare; the release's limits are those of its commit.
# The release's make runs with BUILD=build, because a BUILD given on this make's command line would
# otherwise reach it through MAKEFLAGS and move its build out of the folder that its sign-off reads.
# Release 1.1 is release 1.0's layout with functional ECO 1: the stage (flow/eco1.tcl and the scripts
# that it calls), the patches in eco/ and its configuration signoff/saluda_eco1.toml stay in this
# repository, and the target first checks that they equal the release commit's, which is what it runs.
# The folder's README is left out of the comparison, since it describes the later trees too.
# Release 1.0's record (runs/signoff.csv) was committed in f9d1633, one commit after the tree that it
# signs off (7fd1c18), which still holds the record of an earlier run. The two differ only in the
# README, doc/ and runs/, so the release is rebuilt from the record's commit.
RELEASE_1_0_COMMIT = f9d1633
RELEASE_1_1_COMMIT = d4a221b
RELEASE_2_0_COMMIT = 018c80e
RELEASE_3_0_COMMIT = a8ffc4a
# Release 3.1's records of both outlines were committed in 39fb135, after its tree (ec83d23); the commits
# between them change the plan, the review, runs/ and a planted fault's row, none of the build's inputs.
RELEASE_3_1_COMMIT = 39fb135
# Release 3.2's records were committed in fa8c262 (full) and 7f4f222 (compact), after its tree (ce19911);
# the commits between them change documents, runs/, the records and the pending list.
RELEASE_3_2_COMMIT = 7f4f222
RELEASES_DIR = $(BUILD)/releases
ECO1_STAGE_FILES = eco/design_eco1.json eco/model.patch eco/rtl.patch eco/tb.patch flow/eco1.tcl flow/eco1_route.tcl flow/eco1_merge.py flow/eco1_except.py flow/eco_patch.py \
	flow/eco_splice.py flow/eco_restore.py flow/eco_picture.py signoff/saluda_eco1.toml signoff/saluda_eco1.limits.toml \
	tests/faults/eco1_list_info.patch

.PHONY: release-1.0 release-1.1 release-1.1-files release-2.0 release-3.0 release-3.1 release-3.2

# The release commit's tree, exported with git archive: $(1) commit, $(2) folder
define release_tree
	@git cat-file -e $(1)^{commit} 2>/dev/null || { echo "release: commit $(1) is not in this clone's history"; exit 1; }
	@rm -rf $(2)/src && mkdir -p $(2)/src
	@git archive $(1) | tar -x -C $(2)/src
	@echo "release: commit $$(git rev-parse $(1)) in $(2)/src"
endef

# Release 1.0: its own make signoff, which builds the layout, its views, runs signoff/saluda.toml of
# that commit and its own checks
release-1.0:
	$(call release_tree,$(RELEASE_1_0_COMMIT),$(RELEASES_DIR)/1.0)
	@$(MAKE) --no-print-directory -C $(RELEASES_DIR)/1.0/src signoff BUILD=build THREADS=$(THREADS) \
		2>&1 | tee $(abspath $(RELEASES_DIR))/1.0/release.log; exit $${PIPESTATUS[0]}

release-1.1-files:
	@git diff --quiet $(RELEASE_1_1_COMMIT) -- $(ECO1_STAGE_FILES) \
		|| { git diff --stat $(RELEASE_1_1_COMMIT) -- $(ECO1_STAGE_FILES); \
			echo "release-1.1: the ECO's stage, patches or configuration differ from the release commit"; exit 1; }
	@echo "release-1.1: the ECO's stage, patches and configuration equal those of $(RELEASE_1_1_COMMIT)"

# Release 1.1: release 1.0's layout and the ECO on it, the ECO's hand-off views, the sign-off command on
# signoff/saluda_eco1.toml and the own checks on the ECO's layout. Every part runs, and the target fails
# if any part failed.
release-1.1: SHELL = /bin/bash
release-1.0: SHELL = /bin/bash
release-1.1: release-1.1-files
	$(call release_tree,$(RELEASE_1_1_COMMIT),$(RELEASES_DIR)/1.1)
	@cd $(RELEASES_DIR)/1.1/src && { \
		status=0; \
		$(MAKE) --no-print-directory layout eco1-gds handoff BUILD=build THREADS=$(THREADS) || exit 1; \
		mkdir -p build/signoff; \
		echo "signoff: release 1.1 into $(RELEASES_DIR)/1.1/src/build/signoff/saluda_eco1"; \
		signoff run signoff/saluda_eco1.toml --out build/signoff/saluda_eco1 > build/signoff/saluda_eco1.log 2>&1 \
			|| status=1; \
		cat build/signoff/saluda_eco1.log; \
		$(MAKE) --no-print-directory -k eco1-own-checks BUILD=build THREADS=$(THREADS) || status=1; \
		exit $$status; } 2>&1 | tee $(abspath $(RELEASES_DIR))/1.1/release.log; exit $${PIPESTATUS[0]}

# Release 2.0: its own make signoff with the release bars, which also compare the run with the
# committed record (runs/signoff.csv)
release-2.0: SHELL = /bin/bash
release-2.0:
	$(call release_tree,$(RELEASE_2_0_COMMIT),$(RELEASES_DIR)/2.0)
	@$(MAKE) --no-print-directory -C $(RELEASES_DIR)/2.0/src signoff BUILD=build THREADS=$(THREADS) \
		SIGNOFF="signoff run signoff/saluda.toml --release" \
		2>&1 | tee $(abspath $(RELEASES_DIR))/2.0/release.log; exit $${PIPESTATUS[0]}

# Release 3.0: its own make signoff, which builds both outlines side by side from one synthesis, with
# the release bars for each level, which also compare each level's run with the record of that commit
release-3.0: SHELL = /bin/bash
release-3.0:
	$(call release_tree,$(RELEASE_3_0_COMMIT),$(RELEASES_DIR)/3.0)
	@$(MAKE) --no-print-directory -C $(RELEASES_DIR)/3.0/src signoff BUILD=build THREADS=$(THREADS) \
		SIGNOFF_ARGS=--release \
		2>&1 | tee $(abspath $(RELEASES_DIR))/3.0/release.log; exit $${PIPESTATUS[0]}

# Release 3.1: the parts of its own make signoff, with the release bars for each level. Its make signoff
# runs both levels' sign-off commands side by side, and twice one of them was stopped by the out-of-memory
# killer, so the layouts and hand-off views of both levels are built side by side and the two
# signoff-level targets of that commit then run one after the other. Every part runs, and the target
# fails if any part failed.
release-3.1: SHELL = /bin/bash
release-3.1:
	$(call release_tree,$(RELEASE_3_1_COMMIT),$(RELEASES_DIR)/3.1)
	@cd $(RELEASES_DIR)/3.1/src && { \
		status=0; \
		$(MAKE) --no-print-directory synth BUILD=build THREADS=$(THREADS) || exit 1; \
		$(MAKE) --no-print-directory layout handoff LEVEL=saluda BUILD=build THREADS=$(THREADS) > make_layout_saluda.log 2>&1 & full=$$!; \
		$(MAKE) --no-print-directory layout handoff LEVEL=saluda_compact BUILD=build THREADS=$(THREADS) > make_layout_compact.log 2>&1 & compact=$$!; \
		wait $$full || status=1; wait $$compact || status=1; \
		cat make_layout_saluda.log make_layout_compact.log; \
		[ $$status -eq 0 ] || exit 1; \
		for level in saluda saluda_compact; do \
			echo "release-3.1: level $$level"; \
			$(MAKE) --no-print-directory signoff-level LEVEL=$$level BUILD=build THREADS=$(THREADS) SIGNOFF_ARGS=--release \
				|| status=1; \
		done; \
		exit $$status; } 2>&1 | tee $(abspath $(RELEASES_DIR))/3.1/release.log; exit $${PIPESTATUS[0]}

# Release 3.2: its own make signoff, which builds both levels' layouts side by side and runs their
# sign-off commands and own checks one after the other, here with the release bars
release-3.2: SHELL = /bin/bash
release-3.2:
	$(call release_tree,$(RELEASE_3_2_COMMIT),$(RELEASES_DIR)/3.2)
	@$(MAKE) --no-print-directory -C $(RELEASES_DIR)/3.2/src signoff BUILD=build THREADS=$(THREADS) SIGNOFF_ARGS=--release \
		2>&1 | tee $(abspath $(RELEASES_DIR))/3.2/release.log; exit $${PIPESTATUS[0]}
