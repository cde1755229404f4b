# takes the symmetry off the partition's abstract, so that it may be placed R0 only
/^MACRO helenium_port$/,/^END helenium_port$/{
  /^ *SYMMETRY /d
}
