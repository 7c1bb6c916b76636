name,figure,value
jpf-base,bench_array_values_chunks_per_kcycle,1000
jpf-base,bench_backlog_half_filled_chunks_per_kcycle,1000
jpf-base,bench_chunks_per_kcycle,1000
jpf-base,bench_short_records_chunks_per_kcycle,1000
