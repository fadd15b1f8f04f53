set pin_plan {
  {{clk} M4 0 55344 84 55368 FIXED}
  {{rst_n} M4 0 54336 84 54360}
}
