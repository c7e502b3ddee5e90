#!/bin/bash
# rule database and dry runs of the main goals at two commits, each read in the same clone
# and path from an empty build folder: scripts/makefile_compare.sh BEFORE AFTER WORK
set -euo pipefail

repository=$(git rev-parse --show-toplevel)
before=$(git -C "$repository" rev-parse --verify "$1^{commit}")
after=$(git -C "$repository" rev-parse --verify "$2^{commit}")
work=$(realpath -m "$3")
goals=(ci final compact-final views compact-views own-checks compact-own-checks eco signoff
       "release-layout RELEASE=2.2")

rm -rf "$work" && mkdir -p "$work/home"
git clone --quiet "$repository" "$work/tree"

for side in before after; do
  commit=${!side}
  git -C "$work/tree" checkout --quiet --detach "$commit"
  mkdir -p "$work/$side"
  git -C "$work/tree" rev-parse HEAD > "$work/$side/commit"
  for goal in "${goals[@]}"; do
    name=${goal%% *}
    read -r -a words <<< "$goal"
    rm -rf "$work/tree/build" && mkdir "$work/tree/build"
    # make's own error lines name the makefile and line of the recipe, which the split moves
    (cd "$work/tree" && env -i PATH="$PATH" HOME="$work/home" make -n "${words[@]}" 2>&1 || true) |
      sed -E 's/^(make(\[[0-9]+\])?: \*\*\* \[)[^]:]+:[0-9]+: /\1/' > "$work/$side/$name.dry"
    # The sub-makes of ci print their databases at once under its -j 4, so its database is
    # taken from the goals that it starts, one job at a time.
    if [ "$name" = ci ]; then
      words=(ci-signoff ci-flow)
    fi
    rm -rf "$work/tree/build" && mkdir "$work/tree/build"
    (cd "$work/tree" && env -i PATH="$PATH" HOME="$work/home" make -pn "${words[@]}" > "$work/$side/$name.raw" 2>&1) || true
    python3 "$repository/scripts/rule_database.py" normalize "$work/$side/$name.raw" > "$work/$side/$name.database"
  done
done

# ci runs its two halves under -j 4, so its dry run comes out in the order in which the jobs
# end, which differs between two runs of one Makefile. Its lines are compared sorted.
failed=0
for goal in "${goals[@]}"; do
  name=${goal%% *}
  if ! python3 "$repository/scripts/rule_database.py" compare "$work/before/$name.database" \
       "$work/after/$name.database" > "$work/$name.database.diff"; then
    echo "$goal: rule database differs, see $work/$name.database.diff"
    failed=1
  fi
  if [ "$name" = ci ]; then
    sort "$work/before/$name.dry" > "$work/before/$name.dry.sorted"
    sort "$work/after/$name.dry" > "$work/after/$name.dry.sorted"
    dry=.dry.sorted
  else
    dry=.dry
  fi
  if ! cmp -s "$work/before/$name$dry" "$work/after/$name$dry"; then
    echo "$goal: dry run differs, see diff $work/before/$name$dry $work/after/$name$dry"
    failed=1
  fi
  echo "$goal: database $(tail -1 "$work/$name.database.diff" | sed 's/^rule database: //'), dry run $(wc -l < "$work/before/$name.dry") lines$( [ "$name" = ci ] && echo ' (sorted)'), last line: $(tail -1 "$work/before/$name.dry" | cut -c1-100)"
done
exit $failed
