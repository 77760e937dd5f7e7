# RELEASE REBUILDS
# A signed-off release is rebuilt from its own commit: the commit is checked
# out under build/release-<N>/ and that checkout's own make targets run there,
# with its own build folder. Nothing of the current sources is used.
#   make release-1.0    release 1.0: make signoff and make handoff at its commit
#   make release-1.1    release 1.1: make eco1, eco1-signoff and eco1-handoff at
#                       its commit (these build release 1.0 first). Release
#                       1.1's commit is d2dcc66: d4ee26b's eco1 stopped on an empty
#                       build, and d2dcc66 adds only the ordering that fixes it.
# An existing checkout is reused, so an interrupted rebuild resumes from its
# content stamps; make release-<N>-clean removes it for a rebuild from empty.
RELEASE_COMMIT_1.0 := af45fe2
RELEASE_TARGETS_1.0 := signoff handoff
RELEASE_COMMIT_1.1 := d2dcc66
RELEASE_TARGETS_1.1 := eco1 eco1-signoff eco1-handoff
RELEASES := 1.0 1.1

.PHONY: $(addprefix release-,$(RELEASES)) $(addsuffix -clean,$(addprefix release-,$(RELEASES)))
$(addprefix release-,$(RELEASES)): release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release $*: no commit"; exit 1; }
	@mkdir -p build
	@if [ ! -d build/release-$*/.git ]; then git clone -q --no-checkout $(CURDIR) build/release-$*; fi
	git -C build/release-$* checkout -q --detach $(RELEASE_COMMIT_$*)
	@test -z "$$(git -C build/release-$* status --porcelain --untracked-files=no)" || \
	  { echo "release $*: the checkout under build/release-$* has local changes"; exit 1; }
	@echo "release $*: commit $$(git -C build/release-$* rev-parse --short HEAD), targets $(RELEASE_TARGETS_$*), NUM_CORES=$(NUM_CORES)"
	$(MAKE) -C build/release-$* NUM_CORES=$(NUM_CORES) $(RELEASE_TARGETS_$*)

$(addsuffix -clean,$(addprefix release-,$(RELEASES))): release-%-clean:
	rm -rf build/release-$*
