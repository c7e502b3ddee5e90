#!/bin/sh
# usage: scripts/release_commit.sh RELEASE [FIELD]
# prints the commit of RELEASE from releases.csv, or its FIELD (layout)

release=$1
field=${2:-commit}
list=$(dirname "$0")/../releases.csv

row=$(awk -F, -v release="$release" 'NR > 1 && $1 == release' "$list")
if [ -z "$row" ]; then
  echo "release $release is not in releases.csv" >&2
  exit 1
fi
commit=$(echo "$row" | cut -d, -f2)
if ! git cat-file -e "$commit^{commit}" 2> /dev/null; then
  echo "release $release: commit $commit is not in this repository" >&2
  exit 1
fi

# a tag of the release, where one exists, must name the listed commit
tagged=$(git rev-parse --quiet --verify "refs/tags/release-$release^{commit}")
if [ -n "$tagged" ] && [ "$tagged" != "$commit" ]; then
  echo "release $release: tag release-$release names $tagged, releases.csv names $commit" >&2
  exit 1
fi

case $field in
  commit) echo "$commit" ;;
  layout) echo "$row" | cut -d, -f3 ;;
  *) echo "release_commit: unknown field $field" >&2; exit 1 ;;
esac
