#!/usr/bin/env bash
# Content stamp of a stage's inputs
set -euo pipefail

# Read the options
settings=""
names=""
while [ "${1:-}" = "--settings" ] || [ "${1:-}" = "--read" ]; do
  case $1 in
    --settings) settings=$2 ;;
    --read) names="$names $2" ;;
  esac
  shift 2
done
stamp=$1
shift
stage=$(basename "$stamp" .hash)

fail() {
  echo "flow: FAIL stamp of $stage: $*" >&2
  exit 1
}

# Tell a dry run (make -n) by the flags that make passes
flags=${MAKEFLAGS:-}
flags=${flags%% *}
dry=""
if [[ $flags != -* && $flags == *n* ]]; then
  dry=1
fi

# Locate the checkout, the build folder and the kit
[ -n "${FLOW_BUILD:-}" ] || fail "FLOW_BUILD is not set"
checkout=$(pwd -P)
[ "$checkout" = "$(cd "$(dirname "$0")/../.." && pwd -P)" ] || fail "run it from the checkout"
build=$(realpath -m -- "$FLOW_BUILD")
kit=${FLOW_HOME:-/nonexistent}

# Read the flow's settings
declare -A value=()
if [ -n "$settings" ]; then
  [ -s "$settings" ] || fail "no settings $settings"
  while IFS= read -r line; do
    if [[ $line =~ ^export\ ([A-Za-z_][A-Za-z0-9_]*)=\"([^\"]*)\"$ ]]; then
      value[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    elif [ "$line" != 'export FLOW_HOME=${FLOW_HOME:-$(pwd)}' ]; then
      fail "unparsed line in $settings: $line"
    fi
  done < "$settings"
fi

declare -A listed=() read=()
files=()
queue=()

# Add a file under its given path, and queue a script for the scan. A dry run stops at a database that an
# earlier stage has not written yet, because that stage runs first.
add_file() {
  local path
  if [ -n "$dry" ] && [ ! -e "$1" ] && [[ $(realpath -m -- "$1") == "$build"/* ]]; then
    echo "flow: inputs of $stage changed: no $1 yet"
    exit 0
  fi
  path=$(realpath -e -- "$1" 2> /dev/null) || fail "no file $1${2:+ ($2)}"
  [ -f "$path" ] || fail "$1 is not a file${2:+ ($2)}"
  [ -z "${listed[$path]:-}" ] || return 0
  listed[$path]=1
  files+=("$(realpath -ms -- "$1")")
  if [ -n "$settings" ]; then
    case $path in
      *.tcl | *.sdc | *.sh | *.script) queue+=("$path") ;;
    esac
  fi
}

# Count a setting as read. A file that a script's setting names outside the build folder is an input too, and a
# setting that only the make rules read (level 1) counts by its value alone.
read_setting() {
  local name=$1 level=${2:-2} token tokens
  [ "${read[$name]:-0}" -lt "$level" ] || return 0
  read[$name]=$level
  [ "$level" = 2 ] && [ -n "${value[$name]+set}" ] || return 0
  read -ra tokens <<< "${value[$name]//'${FLOW_HOME}'/$kit}"
  for token in "${tokens[@]}"; do
    if [ -f "$token" ] && [[ $(realpath -e -- "$token") != "$build"/* ]]; then
      add_file "$token" "named by $name"
    fi
  done
}

# Find the settings that a script reads
literal_mark='stamp: every caller names the variable as a plain word'
scan() {
  local file=$1 inside=0 word index pattern name number line argument
  if [[ $file == "$checkout"/* ]]; then
    inside=1
  fi
  while read -r word; do
    if [ -n "${value[$word]+set}" ]; then
      read_setting "$word"
    fi
  done < <(grep -ohE '[A-Za-z_][A-Za-z0-9_]*' "$file" | LC_ALL=C sort -u)

  # Take a computed name as a pattern. ORFS's helpers take names as plain words, which the scan above finds. A
  # project's line that carries the literal mark reads a name that each caller gives as a plain word, which the
  # scan above finds in the caller.
  while read -r index; do
    if [[ $index =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
      if [ "$inside" = 1 ] || [ -n "${value[$index]+set}" ]; then
        read_setting "$index"
      fi
      continue
    fi
    pattern=$(sed -E 's/\[[^]]*\]|\$\{?[A-Za-z0-9_:]+\}?/*/g' <<< "$index")
    if [[ ! $pattern =~ [A-Za-z0-9]{3} ]]; then
      [ "$inside" = 0 ] || fail "${file#"$checkout"/} reads ::env($index), which names no setting"
      continue
    fi
    for name in "${!value[@]}"; do
      # shellcheck disable=SC2053
      if [[ $name == $pattern ]]; then
        read_setting "$name"
      fi
    done
  done < <(grep -v "$literal_mark" "$file" | grep -oE '(^|[^A-Za-z0-9_])env\([^)]*\)' | sed -E 's/^.*env\((.*)\)$/\1/' \
    | LC_ALL=C sort -u)

  # Follow the project's sources. The caller lists the kit's scripts.
  [ "$inside" = 1 ] || return 0
  if grep -qE '(array +[a-z]+|parray) +(::)?env\b' "$file"; then
    fail "${file#"$checkout"/} reads the whole environment"
  fi
  while IFS=: read -r number line; do
    argument=$(sed -E 's/^\s*source\s+//; s/\s*(;.*|#.*)?$//' <<< "$line")
    case $argument in
      '[file dirname [info script]]/'*) add_file "$(dirname "$file")/${argument#*]]/}" "sourced by ${file#"$checkout"/}" ;;
      '$::env('*')' | '$env('*')') ;;
      *'$'* | *'['*) fail "${file#"$checkout"/}:$number sources $argument, which the stamp cannot follow" ;;
      *) add_file "$argument" "sourced by ${file#"$checkout"/}" ;;
    esac
  done < <(grep -nE '^\s*source\s' "$file" || true)
}

# Collect the inputs
for input in "$@"; do
  add_file "$input"
done
for name in $names; do
  read_setting "$name" 1
done
while [ "${#queue[@]}" -gt 0 ]; do
  file=${queue[0]}
  queue=("${queue[@]:1}")
  scan "$file"
done

# Replace the paths of the build folder, checkout and kit by tokens. A file of the checkout keeps its relative
# path.
portable() {
  BUILD_PATHS="$build $(realpath -ms -- "$FLOW_BUILD") $FLOW_BUILD" CHECKOUT_PATHS="$checkout $PWD" \
    KIT_PATHS="$(realpath -m -- "$kit") $kit" perl -ne '
    BEGIN {
      for my $pair (["BUILD_PATHS", "\${FLOW_BUILD}"], ["CHECKOUT_PATHS", "\${CHECKOUT}"], ["KIT_PATHS", "\${FLOW_HOME}"]) {
        push @prefixes, map { s{/+$}{}r } grep { length } split " ", $ENV{$pair->[0]};
        $token{$_} = $pair->[1] for map { s{/+$}{}r } split " ", $ENV{$pair->[0]};
      }
      @prefixes = sort { length($b) <=> length($a) } @prefixes;
    }
    for my $path (@prefixes) {
      s{(^|[\s"\x27=:])\Q$path\E(?=/|$|[\s"\x27:])}{$1$token{$path}}g;
    }
    s{^([0-9a-f]{64}  )\$\{CHECKOUT\}/}{$1};
    print;'
}

# Hash the files, then list the settings
mkdir -p "$(dirname "$stamp")"
fresh=$stamp.$$
trap 'rm -f "$fresh"' EXIT
{
  sha256sum -- "${files[@]}" | portable | LC_ALL=C sort -k2
  for name in "${!read[@]}"; do
    if [ -n "${value[$name]+set}" ]; then
      echo "$name=${value[$name]}"
    elif [ -n "${!name+set}" ]; then
      echo "$name=${!name}"
    else
      echo "$name unset"
    fi
  done | portable | LC_ALL=C sort
} > "$fresh"

# Name what changed since the last real run
changes() {
  local before=$stamp
  if [ -f "$stamp.saved" ]; then
    before=$stamp.saved
  fi
  LC_ALL=C comm -3 <(LC_ALL=C sort "$before") <(LC_ALL=C sort "$fresh") \
    | sed -E 's/^\s+//; s/^[0-9a-f]{64}  //; s/^([A-Za-z_][A-Za-z0-9_]*)[= ].*$/\1/' | LC_ALL=C sort -u \
    | awk 'NR <= 5 { names = names (NR > 1 ? ", " : "") $0 } END { print names (NR > 5 ? " and " NR - 5 " more" : "") }'
}

# Set aside, with its time, a stamp that a dry run replaces, and put it back when the inputs return to it, so
# that a dry run never makes a stage rerun by itself
if [ -f "$stamp.saved" ] && cmp -s "$fresh" "$stamp.saved"; then
  mv "$stamp.saved" "$stamp"
  exit 0
fi
if [ -z "$dry" ]; then
  rm -f "$stamp.saved"
fi
if [ -f "$stamp" ] && cmp -s "$fresh" "$stamp"; then
  exit 0
fi

# Rewrite the stamp only when the inputs change, so that make reruns on content and not on dates
if [ -f "$stamp" ]; then
  echo "flow: inputs of $stage changed: $(changes)"
  if [ -n "$dry" ] && [ ! -f "$stamp.saved" ]; then
    mv "$stamp" "$stamp.saved"
  fi
else
  echo "flow: inputs of $stage changed: no stamp yet"
fi
mv "$fresh" "$stamp"
