# Turn a rumur counterexample (--counterexample-trace diff) into one line per
# step: the rule fired and the state variables it changed (undefined values
# are shown as "-"; the start state lists only defined variables).  Used by mk/model.mk; see model/README.rst.
/error trace for the error/ { on = 1; next }
on && /^End of the error trace/ { flush(); on = 0; next }
!on { next }
/^\t[^ ]/ && !what { sub(/^\t/, ""); what = $0; print "error: " what; next }
/^Startstate / || /^Rule / {
  flush(); step++; r = $0; sub(/ fired\.$/, "", r); cur = sprintf("%2d %s:", step, r); chg = ""; next
}
/^----------/ { next }
/:/ {
  line = $0
  if (line ~ /:Undefined$/) { if (step == 1) next; sub(/:Undefined$/, ":-", line) }
  sub(/:/, "=", line)
  chg = chg " " line; next
}
function flush() { if (cur != "") print cur chg; cur = "" }
