# cells of the release 1.0 top that the ECO's sweep removed, by the names that the first run printed
[frozen]
except = ["_27128_", "_27129_", "_27130_", "_27131_", "_27132_", "_27133_", "_27134_", "_27135_", "_27136_", "_27137_", "rebuffer1559", "rebuffer1560", "rebuffer1947"]
reason = "the old merge of the error causes into the D input of sts_error, and the gates and buffers that fed only that merge, drive nothing once the register takes the new cone"
