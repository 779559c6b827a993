/* Stimulus and analysis helpers */

#ifndef DPD_STIMULUS_H
#define DPD_STIMULUS_H

#include "dpd_model.h"

uint64_t random_next(uint64_t *state);
int32_t random_range(uint64_t *state, int32_t low, int32_t high);
void stimulus_workload(uint64_t seed, int delay1, int delay2, uint32_t ref1[256], uint32_t ref2[256], uint32_t obs[512]);
void stimulus_full_scale(uint64_t seed, uint32_t ref1[256], uint32_t ref2[256], uint32_t obs[512]);

double fit_error_db(const capture_t *capture, const double w[DPD_UNKNOWNS][2]);
void gram_eigen_range(const capture_t *capture, double *smallest, double *largest);

#endif
