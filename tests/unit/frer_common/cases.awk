# UNIT ASSERTIONS CHARGED TO THEIR CASE
/^CASE / {
  current = $2
  next
}

# A case announced with EXPECT must make the unit's checks fire.
/^EXPECT / {
  expect[$2] = 1
  next
}

/%Error|%Warning|Assertion failed/ {
  if (current == "") {
    print "STRAY " $0
  } else {
    fired[current]++
    if (fired[current] <= 3) first[current] = first[current] "    " $0 "\n"
  }
  next
}

/^(PASS|FAIL) / {
  name = $2
  if (expect[name]) {
    if (fired[name] == 0) print "FAIL " name " (the unit's checks did not fire)"
    else if ($1 == "PASS") print $0 " (" fired[name] " unit assertions, as expected)"
    else print
  } else if (fired[name] > 0) {
    if ($1 == "PASS") print "FAIL " name " (" fired[name] " unit assertions)"
    else print $0 " and " fired[name] " unit assertions"
    printf "%s", first[name]
  } else {
    print
  }
  current = ""
  next
}

/^    / {
  print
}
