# A name in the constraints that matches nothing stops the stage.
rename sta::sta_warn sta::sta_warn_only
proc sta::sta_warn {id message} {
  if {$id in {349 351 353 354 355 356 357 361 363 366}} {
    error "constraints: $message"
  }
  sta::sta_warn_only $id $message
}
read_sdc constraints/pdec_func.sdc
