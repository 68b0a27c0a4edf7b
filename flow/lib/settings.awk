# ============================================================================
# settings.awk : config.mk lines under the given section titles
# ============================================================================

/^# =+$/ {
    ruled = 1
    next
}

ruled && /^# / {
    section = substr($0, 3)
}

{
    ruled = 0
}

# Settings only: comments and blank lines change no result.
section ~ ("^(" titles ")$") && !/^[ \t]*(#|$)/ {
    print
}
