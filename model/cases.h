/* Testbench vectors and model tests */

#ifndef DPD_CASES_H
#define DPD_CASES_H

int write_cases(const char *root);
int run_tests(const char *corrupt);

#endif
