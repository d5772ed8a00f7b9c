#!/usr/bin/env bash
# The base's sign-off: the tile and the base lane of release 1.3 (spare cells, release 1.2's RTL),
# judged by the sign-off command at the commit that records the base, on this build's layouts.
# The base is the lane before its functional ECO, so its RTL, bench and configuration are that
# commit's; its layouts are this build's build/tile and build/lane, which the ECO starts from.
# The commit is checked out as a git worktree; its build folder holds links to the two layout
# folders and its own sign-off reports (build/signoff/kkr_tile and kkr_lane, in the worktree).
#
# usage: scripts/signoff_base.sh COMMIT WORKTREE THREADS [sign-off flags]
set -euo pipefail
if [ $# -lt 3 ]; then
    echo "usage: $0 COMMIT WORKTREE THREADS [sign-off flags]" >&2
    exit 2
fi
commit=$1
worktree=$2
threads=$3
shift 3

# The layouts that the base's configurations name.
for file in build/tile/13_final.def build/tile/kkr_tile.gds build/tile/synth/kkr_tile.v \
        build/tile/views/kkr_tile.lef build/tile/views/kkr_tile_ss.lib build/tile/views/kkr_tile_tt.lib \
        build/tile/views/kkr_tile_ff.lib build/lane/12_final.def build/lane/kkr_lane.gds build/lane/synth/kkr_lane.v; do
    if [ ! -f "$file" ]; then
        echo "signoff-base: $file is not built" >&2
        exit 1
    fi
done
git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || { echo "signoff-base: no commit $commit" >&2; exit 1; }

target=$(realpath -m "$worktree")
if git worktree list --porcelain | grep -qxF "worktree $target"; then
    git worktree remove --force "$target"
fi
rm -rf "$target"
git worktree add --detach "$target" "$commit"
mkdir -p "$target/build/signoff"
for level in tile lane; do
    ln -s "$(realpath "build/$level")" "$target/build/$level"
done

cd "$target"
echo "signoff-base: commit $(git rev-parse --short HEAD) in $target"
signoff run signoff/kkr_tile.toml -j "$threads" --out build/signoff/kkr_tile "$@"
signoff run signoff/kkr_lane.toml -j "$threads" --out build/signoff/kkr_lane "$@"
