#!/usr/bin/env bash
# Fails when the build left a file in the checkout outside build/: any untracked or ignored path that git lists.
# Changed tracked files are not counted (sign-off's --record renews runs/signoff.csv on purpose).
set -euo pipefail
checkout="${1:?usage: checkout_writes.sh CHECKOUT}"
if ! listing="$(git -C "$checkout" status --porcelain --ignored --untracked-files=all)"; then
    echo "checkout_writes: FAIL, git status did not run in $checkout"
    exit 1
fi
stray="$(printf '%s\n' "$listing" | grep -E '^(\?\?|!!) ' | grep -vE '^(\?\?|!!) build(/.*)?$' || true)"
if [ -n "$stray" ]; then
    echo "checkout_writes: FAIL, files written into the checkout outside build/:"
    printf '%s\n' "$stray"
    exit 1
fi
echo "checkout_writes: PASS, nothing untracked or ignored outside build/ in $checkout"
