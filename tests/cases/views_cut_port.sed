# cuts the output tx_hdr_ready out of a veb Liberty model, for check-views-bad
/^    pin("tx_hdr_ready") {$/,/^    }$/d
