// Ingress beside busy engines at more PDU sizes

  // Each size lines enqueue's bank writes up in its own pattern: two cells
  // in three beats at 48 bytes, three cells in four beats at 64, and one
  // data cell every second beat at 300
  task automatic test_ingress_sizes();
    int sizes[3] = '{48, 64, 300};
    foreach (sizes[i]) pool_ingress_rate(sizes[i], $sformatf("%0d-byte PDUs", sizes[i]));
  endtask
